# =============================================================================
# post_resize.tcl : setup repair on placement parasitics
# =============================================================================

estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN) \
  -repair_tns 100
report_worst_slack -max -digits 3
report_tns -digits 3

# -----------------------------------------------------------------------------
# Rebuffer chains
# -----------------------------------------------------------------------------

# Setup repair can string dozens of rebuffer cells, one after another, on
# the side branch of a net that it isolates pass after pass, and that branch
# then fails. Such chains are removed and timing is repaired once more
# without new buffers.
proc top_buffer_sinks {inst} {
  set sinks {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      foreach pin [[$iterm getNet] getITerms] {
        if {[$pin isInputSignal]} {
          lappend sinks [$pin getInst]
        }
      }
    }
  }
  return $sinks
}

set next [dict create]
set fed {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match rebuffer* [$inst getName]]} {
    continue
  }
  set sinks [top_buffer_sinks $inst]
  if {[llength $sinks] == 1 && [string match rebuffer* [[lindex $sinks 0] getName]]} {
    dict set next [$inst getName] [[lindex $sinks 0] getName]
    lappend fed [[lindex $sinks 0] getName]
  }
}

# Only runs of four or more are taken out, since a pair of rebuffers is the
# ordinary result of isolating one load.
set chained {}
foreach head [dict keys $next] {
  if {$head in $fed} {
    continue
  }
  set chain [list $head]
  while {[dict exists $next [lindex $chain end]]} {
    lappend chain [dict get $next [lindex $chain end]]
  }
  if {[llength $chain] >= 4} {
    lappend chained {*}$chain
  }
}
utl::info FLW 970 "Rebuffer cells in runs of four or more: [llength $chained]."

if {[llength $chained] > 0} {
  remove_buffers {*}$chained
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN) \
    -repair_tns 100 -skip_buffering
  report_worst_slack -max -digits 3
  report_tns -digits 3
}
