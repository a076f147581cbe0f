# =============================================================================
# clock_split.tcl : clock nets split for fanout and slew
# =============================================================================

# The tree builder leaves a few nets with up to 16 sinks, over the kit's
# fanout limit of 8, and a few leaves whose wire alone puts their slew over
# sign-off's 150 ps at typical. The sinks of each such net are split by
# position among new buffers beside them, one level below the old driver.
# Nets into macros, tiles or hand-placed trunk buffers are left alone.
proc clock_split_nets {max_slew} {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  set targets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set driver ""
    set sinks {}
    set slew 0.0
    foreach iterm [$net getITerms] {
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        continue
      }
      if {[[[$iterm getInst] getMaster] isBlock] || [[$iterm getInst] isDoNotTouch]} {
        set driver NULL
        break
      }
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $x $y $iterm]
      set pin [sta::find_pin $name]
      if {$pin ne "NULL" && $pin ne ""} {
        set value [get_property $pin slew_max]
        if {$value ne "" && $value > $slew} {
          set slew $value
        }
      }
    }
    if {$driver in {"" NULL} || [$driver isDoNotTouch] || [[$driver getMaster] isBlock] || [[$driver getMaster] isPad]} {
      continue
    }
    if {[llength $sinks] > 8 || ($slew > $max_slew && [llength $sinks] > 1)} {
      lappend targets [list $net $sinks]
    }
  }

  set splits 0
  foreach target $targets {
    lassign $target net sinks
    set sinks [lsort -integer -index 0 $sinks]
    set groups [expr {max(2, ([llength $sinks] + 7) / 8)}]
    set size [expr {([llength $sinks] + $groups - 1) / $groups}]
    for {set first 0} {$first < [llength $sinks]} {incr first $size} {
      set group [lrange $sinks $first [expr {$first + $size - 1}]]
      set pins {}
      set sum_x 0
      set sum_y 0
      foreach sink $group {
        lassign $sink x y iterm
        incr sum_x $x
        incr sum_y $y
        lappend pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
      set x [ord::dbu_to_microns [expr {$sum_x / [llength $group]}]]
      set y [ord::dbu_to_microns [expr {$sum_y / [llength $group]}]]
      insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $pins -buffer_name clock_split_$splits \
        -net_name clock_split_${splits}_net -location [list $x $y]
      [[lindex $group 0 2] getNet] setSigType CLOCK
      incr splits
    }
  }
  utl::info FLW 986 "Clock nets split for fanout or slew: [llength $targets], with $splits new buffers."
  global_connect
  estimate_parasitics -placement
}
