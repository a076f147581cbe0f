# =============================================================================
# eco_timing.tcl : timing repair of the clip ECO on its own extraction
# =============================================================================

# The routed ECO is read with the nominal extraction of eco_extract.tcl,
# scaled at each corner as the chip's own ECO reads it (x1.12 slow, x0.88
# fast). New cells are sized and new nets buffered, and hold is repaired on
# new nets and on the scan hop into the first new flop. 1.0 nets stay held,
# and 1.0 cells keep their masters and places.

# Round 1 reads the routed ECO, round 2 round 1's result.
set round [expr {[info exists ::env(CLIP_TIMING_ROUND)] ? $::env(CLIP_TIMING_ROUND) : 1}]
set input  [expr {$round == 1 ? "6_0_eco.odb" : "6_0_timing1.odb"}]
set output [expr {$round == 1 ? "6_0_timing1.odb" : "6_1_fill.odb"}]
set spef   [expr {$round == 1 ? "clip" : "clip_timing1"}]

source $::env(SCRIPTS_DIR)/load.tcl
load_design $input 6_0_release.sdc
set_propagated_clock [all_clocks]
set db    [ord::get_db]
set block [ord::get_db_block]
set log   [open $::env(CLIP_ECO_REPORT) a]

proc eco_note {text} {
  puts "ECO timing: $text"
  puts $::log $text
  flush $::log
}

foreach {corner unit} {slow 1.12 fast 0.88} {
  set in [open $::env(RESULTS_DIR)/eco/$spef.spef r]
  set out [open $::env(RESULTS_DIR)/eco/${spef}_$corner.spef w]
  set replaced 0
  while {[gets $in line] >= 0} {
    if {[regexp {^\*C_UNIT 1 PF} $line]} {
      set line "*C_UNIT $unit PF"
      incr replaced
    }
    puts $out $line
  }
  close $in
  close $out
  if {$replaced != 1} {
    error "ECO timing: $spef.spef has $replaced capacitance unit lines, not one"
  }
  read_spef -corner $corner $::env(RESULTS_DIR)/eco/${spef}_$corner.spef
}

proc eco_report {title} {
  puts "\n== $title"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  puts "setup endpoints failing: [sta::endpoint_violation_count max]"
  puts "hold endpoints failing: [sta::endpoint_violation_count min]"
  eco_note "$title: setup [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ns,\
    hold [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ns"
}
eco_report "round $round, routed ECO before repair"
report_checks -path_delay max -group_path_count 3 -digits 3 -fields {fanout cap slew}
report_checks -path_delay min -group_path_count 3 -digits 3

# -----------------------------------------------------------------------------
# State of the 1.0 chip
# -----------------------------------------------------------------------------

set before [dict create]
set state [open $::env(RESULTS_DIR)/eco_before.txt r]
while {[gets $state line] >= 0} {
  dict set before [lindex $line 0] [lrange $line 1 end]
}
close $state
set state [open $::env(RESULTS_DIR)/eco_nets_before.txt r]
set nets_before [dict create]
foreach name [read $state] {
  dict set nets_before $name 1
}
close $state

# The hop into the first new flop: the net on its scan input
set hop_net {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] || ![[$inst getMaster] isSequential]} continue
  set scan [$inst findITerm SCD]
  if {$scan ne "NULL" && [$scan getNet] ne "NULL" && [dict exists $nets_before [[$scan getNet] getName]]} {
    set hop_net [$scan getNet]
  }
}
if {$hop_net eq {}} {
  error "ECO timing: no new flop takes its scan input from a 1.0 net"
}

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

set pad_fillers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} {
    odb::dbInst_destroy $inst
  }
}
source $::env(FASTROUTE_TCL)
global_route -start_incremental

set held {}
foreach net [$block getNets] {
  if {[dict exists $nets_before [$net getName]] && $net ne $hop_net
      && [$net getSigType] ni {POWER GROUND CLOCK} && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
# Round 2: a new gate that the library has in no larger size, driving a
# net that spans over 150 um, gets a buf_8 beside it. Round 1 of the first
# full run left nand3_1 clip_407 with 0.877 ns into 0.063 pF at slow.
if {$round == 2} {
  set span_limit [expr {150 * [$block getDbUnitsPerMicron]}]
  set weak 0
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} continue
    set master [[$inst getMaster] getName]
    if {![regexp {^(sg13g2_[a-z0-9]+)_1$} $master -> family]} continue
    if {[regexp {^sg13g2_(buf|dlygate|dlyb|tie|sdf|df|antenna)} $master]} continue
    if {[$db findMaster ${family}_2] ne "NULL"} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      lassign [$inst getLocation] x0 y0
      set span 0
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        lassign [[$load getInst] getLocation] x y
        set span [expr {max($span, abs($x - $x0) + abs($y - $y0))}]
      }
      if {$span <= $span_limit} continue
      set x [expr {$x0 / 1000.0}]
      set y [expr {$y0 / 1000.0}]
      insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets [$net getName]] \
        -load_pins [get_pins -of_objects [get_nets [$net getName]] -filter "direction==input"] \
        -location [list $x $y] -buffer_name clip_weak_$weak -net_name clip_weak_net_$weak
      eco_note "weak driver [$inst getName] ($master) over [format %.0f [expr {$span / 1000.0}]] um: clip_weak_$weak"
      incr weak
    }
  }
}

set repair_args {-skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_vt_swap -skip_crit_vt_swap}
repair_timing -setup -setup_margin 0.05 {*}$repair_args
unset_dont_use [get_lib_cells {*/sg13g2_dlygate*}]
repair_timing -hold -hold_margin 0.1 {*}$repair_args
foreach net $held {
  $net setDoNotTouch 0
}

# 1.0 cells keep their masters
set restored 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  set master [lindex [dict get $before $name] 0]
  if {[[$inst getMaster] getName] ne $master} {
    $inst swapMaster [$db findMaster $master]
    incr restored
  }
}
eco_note "1.0 cells given their master back $restored"
eco_report "round $round, after repair, before routing"

set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters_before $name]} {
    lassign [dict get $masters_before $name] master location
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
eco_note "nets to route again [dict size $touched]"
global_route -end_incremental
set route_args [list -output_drc $::env(REPORTS_DIR)/6_clip_timing_drc.rpt -verbose 1 -drc_report_iter_step 5]
detailed_route {*}$route_args
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}
if {[check_antennas -report_file $::env(REPORTS_DIR)/6_clip_timing_antennas.log]} {
  error "ECO timing: antenna violations remain after $rounds repairs"
}
if {![design_is_routed]} {
  error "ECO timing: the design has unrouted nets"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# -----------------------------------------------------------------------------
# Summary against the 1.0 chip
# -----------------------------------------------------------------------------

set added 0
set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} continue
  if {![dict exists $before $name]} {
    incr added
    continue
  }
  lassign [dict get $before $name] master location
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  }
  if {$location ne [$inst getLocation]} {
    incr moved
    puts $log "  moved $name"
  }
}
eco_note "against 1.0: cells added $added, resized $resized, moved $moved"
close $log

orfs_write_db $::env(RESULTS_DIR)/$output
puts "ECO timing round $round written"
