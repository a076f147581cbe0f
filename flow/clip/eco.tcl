# =============================================================================
# eco.tcl : clip flags brought into the routed Release 1.0 chip
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_release.odb 6_0_release.sdc
set_propagated_clock [all_clocks]
package require json

set db    [ord::get_db]
set block [ord::get_db_block]
set plan  [json::json2dict [read [open $::env(CLIP_ECO_PLAN) r]]]
set log   [open $::env(CLIP_ECO_REPORT) w]

proc eco_note {text} {
  puts "ECO: $text"
  puts $::log $text
  flush $::log
}

proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  return [$::block findInst [db_name $name]]
}

# Each cell's master and place before the ECO
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set nets_before [dict create]
foreach net [$block getNets] {
  dict set nets_before [$net getName] 1
}

# -----------------------------------------------------------------------------
# Core fill out
# -----------------------------------------------------------------------------

# Decap cells are spacers as well, and stay: only the flow's fill cells go.
set removed_fill 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} {
    odb::dbInst_destroy $inst
    incr removed_fill
  }
}
eco_note "fill cells removed $removed_fill"
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# -----------------------------------------------------------------------------
# Nets of the plan
# -----------------------------------------------------------------------------

proc net_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return [expr {$loads + [llength [$net getBTerms]]}]
}

set new_nets [dict create]
set tapped [dict create]
set net_count 0
set tie_count 0

proc net_of_iterm {iterm what} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "clip_net_[incr ::net_count]"]
    $iterm connect $net
  }
  return $net
}

# The database net that carries a plan edge
proc plan_net {edge} {
  set kind [dict get $edge kind]
  switch $kind {
    new - added {
      set name [expr {$kind eq "new" ? [dict get $edge name] : "Q:[dict get $edge inst]"}]
      if {![dict exists $::new_nets $name]} {
        dict set ::new_nets $name [odb::dbNet_create $::block "clip_net_[incr ::net_count]"]
      }
      return [dict get $::new_nets $name]
    }
    pin {
      set inst [find_inst [dict get $edge inst]]
      if {$inst eq "NULL"} {
        error "ECO: no instance [dict get $edge inst] in the database"
      }
      set net [net_of_iterm [$inst findITerm [dict get $edge pin]] pin]
      dict set ::tapped [$net getName] $net
      return $net
    }
    port {
      set net [[$::block findBTerm [dict get $edge name]] getNet]
      dict set ::tapped [$net getName] $net
      return $net
    }
    old {
      # A net with room under the fanout limit is taken first.
      set found {}
      foreach candidate [dict get $edge candidates] {
        set inst [find_inst [dict get $candidate inst]]
        if {$inst eq "NULL"} continue
        set iterm [$inst findITerm [dict get $candidate pin]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        if {[$net getSigType] in {POWER GROUND CLOCK}} continue
        lappend found $net
        if {[net_loads $net] < 8} break
      }
      if {$found eq {}} {
        error "ECO: none of [llength [dict get $edge candidates]] places of an old net is in the database"
      }
      set net [lindex $found end]
      if {[net_loads $net] >= 8} {
        set net [lindex $found 0]
      }
      dict set ::tapped [$net getName] $net
      return $net
    }
    constant {
      set value [dict get $edge value]
      set master [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]
      set pin [expr {$value ? "L_HI" : "L_LO"}]
      set tie [odb::dbInst_create $::block [$::db findMaster $master] "clip_tie_[incr ::tie_count]"]
      set net [odb::dbNet_create $::block "clip_net_[incr ::net_count]"]
      [$tie findITerm $pin] connect $net
      return $net
    }
    default {
      error "ECO: unknown edge kind $kind"
    }
  }
}

# -----------------------------------------------------------------------------
# Copied logic
# -----------------------------------------------------------------------------

set added_cells {}
set cell_count 0
foreach cell [dict get $plan cells] {
  set master [$db findMaster [dict get $cell master]]
  if {$master eq "NULL"} {
    error "ECO: no master [dict get $cell master]"
  }
  set inst [odb::dbInst_create $block $master "clip_[incr cell_count]"]
  lappend added_cells $inst
  dict for {pin edge} [dict get $cell pins] {
    [$inst findITerm $pin] connect [plan_net $edge]
  }
}
eco_note "cells copied $cell_count, ties $tie_count"

# -----------------------------------------------------------------------------
# Changed registers
# -----------------------------------------------------------------------------

set orphans {}
foreach register [dict get $plan changed_registers] {
  set inst [find_inst [dict get $register name]]
  if {$inst eq "NULL"} {
    error "ECO: no register [dict get $register name]"
  }
  dict for {pin edge} [dict get $register pins] {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect [plan_net $edge]
    lappend orphans [$old getName]
    eco_note "rewired [$inst getName]/$pin from [$old getName]"
  }
}

# -----------------------------------------------------------------------------
# Added registers
# -----------------------------------------------------------------------------

# The scan twin of each flop, as the chip's scan swap gives it
set scan_twins {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# The new flops sit with the register file's status flops and are stitched
# after the last of them.
set anchor [find_inst $::env(CLIP_SCAN_AFTER)]
if {$anchor eq "NULL"} {
  error "ECO: no scan anchor $::env(CLIP_SCAN_AFTER)"
}
# The hop to the next flop of the chain may pass buffers and hold delay
# cells, so it is followed through them. The new flops go in at its far end,
# which keeps any delay cell between the anchor and the first new flop.
set anchor_q [[$anchor findITerm Q] getNet]
set successor {}
set frontier [list $anchor_q]
set hop_cells 0
while {[llength $frontier]} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend successor $iterm
    } elseif {[regexp {^sg13g2_(buf|dlygate|dlyb)} [$master getName]]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend frontier [$output getNet]
          incr hop_cells
        }
      }
    }
  }
}
if {[llength $successor] != 1} {
  error "ECO: [$anchor getName] feeds [llength $successor] scan inputs, not one"
}
set successor [lindex $successor 0]
set hop_net [$successor getNet]
eco_note "scan: hop after [$anchor getName] passes $hop_cells buffer or delay cells to [[$successor getInst] getName]"

# Scan enable: a net that already drives register file flops, with room
proc nets_on_pin {pattern pin} {
  set nets [dict create]
  foreach inst [$::block getInsts] {
    if {![string match $pattern [$inst getName]]} continue
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    dict set nets [[$iterm getNet] getName] [$iterm getNet]
  }
  return $nets
}
proc net_with_room {nets what} {
  dict for {name net} $nets {
    if {[net_loads $net] < 8} {
      return $net
    }
  }
  error "ECO: no $what net of the register file has room under the fanout limit"
}
set scan_enables [nets_on_pin u_regfile.* SCE]

set added_registers {}
set chain_net $hop_net
foreach register [dict get $plan added_registers] {
  set twin [dict get $scan_twins [dict get $register master]]
  set inst [odb::dbInst_create $block [$db findMaster $twin] [db_name [dict get $register name]]]
  if {$inst eq "NULL"} {
    error "ECO: cannot create [dict get $register name]"
  }
  lappend added_registers $inst
  dict for {pin edge} [dict get $register pins] {
    if {[dict get $edge kind] eq "clock"} continue
    [$inst findITerm $pin] connect [plan_net $edge]
  }
  [$inst findITerm Q] connect [plan_net [dict create kind added inst [dict get $register name]]]
  set scan_enable [net_with_room $scan_enables "scan enable"]
  [$inst findITerm SCE] connect $scan_enable
  dict set tapped [$scan_enable getName] $scan_enable
  [$inst findITerm SCD] connect $chain_net
  set chain_net [[$inst findITerm Q] getNet]
}
$successor disconnect
$successor connect $chain_net
eco_note "scan: [llength $added_registers] flops after [$anchor getName], before [[$successor getInst] getName]"

# -----------------------------------------------------------------------------
# Dead logic
# -----------------------------------------------------------------------------

# A cell whose outputs feed nothing goes, and its inputs are looked at next.
# Those that keep other loads are routed again, since their wires end on
# the removed cell's pins.

set removed_cells {}
set stubs {}
set worklist $orphans
while {[llength $worklist]} {
  set net [$block findNet [lindex $worklist 0]]
  set worklist [lrange $worklist 1 end]
  if {$net eq "NULL" || [net_loads $net] > 0} continue
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [[$driver getMaster] isSequential] || [[$driver getMaster] getType] ne "CORE"
      || [$driver isDoNotTouch]} continue
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [[$iterm getNet] getName]
    }
  }
  set other_outputs 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net
        && [net_loads [$iterm getNet]] > 0} {
      incr other_outputs
    }
  }
  if {$other_outputs} continue
  lappend removed_cells [$driver getName]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  lappend worklist {*}$inputs
  lappend stubs {*}$inputs
}
eco_note "dead cells removed [llength $removed_cells]"
foreach name $removed_cells {
  puts $log "  removed $name"
}

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

# Each new cell starts at the mean of the pins it joins that are placed,
# repeated so that cells joined only to new cells settle between them.
proc pin_point {iterm} {
  set inst [$iterm getInst]
  if {[$inst getPlacementStatus] eq "NONE"} {
    return {}
  }
  return [$inst getLocation]
}

set anchor_point [$anchor getLocation]
foreach inst $added_registers {
  $inst setLocation {*}$anchor_point
  $inst setPlacementStatus PLACED
}
set new_cells $added_cells
foreach inst [$block getInsts] {
  if {[string match clip_tie_* [$inst getName]]} {
    lappend new_cells $inst
  }
}
for {set pass 0} {$pass < 12} {incr pass} {
  foreach inst $new_cells {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst} continue
        set point [pin_point $other]
        if {$point eq {}} continue
        incr sum_x [lindex $point 0]
        incr sum_y [lindex $point 1]
        incr count
      }
    }
    if {$count} {
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $new_cells {
  if {[$inst getPlacementStatus] eq "NONE"} {
    error "ECO: [$inst getName] joins no placed cell"
  }
}

# Clock: each new flop joins the nearest leaf of the register file's tree
# that has room under the fanout limit of 8.
set leaves [dict create]
foreach inst [$block getInsts] {
  if {![string match u_regfile.* [$inst getName]] || ![[$inst getMaster] isSequential]} continue
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
  dict set leaves [[$clock getNet] getName] [$clock getNet]
}
proc leaf_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return {}
}
# The distance is to the mean of the leaf's sinks, and at most the tree's
# cluster diameter of 60 um.
proc sink_centre {net} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  return [list [expr {$sum_x / max($count, 1)}] [expr {$sum_y / max($count, 1)}]]
}
set leaf_limit [expr {60 * [$block getDbUnitsPerMicron]}]
foreach inst $added_registers {
  lassign [$inst getLocation] x y
  set best {}
  set best_distance {}
  dict for {name net} $leaves {
    if {[net_loads $net] >= 8} continue
    lassign [sink_centre $net] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance > $leaf_limit} continue
    if {$best eq {} || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq {}} {
    error "ECO: no leaf of the register file's tree within 60 um has room for [$inst getName]"
  }
  [$inst findITerm CLK] connect $best
  eco_note "clock: [$inst getName] on [$best getName] ([net_loads $best] loads, driver [[leaf_driver $best] getName] at [format %.1f [expr {$best_distance / 1000.0}]] um)"
}

# Legalization with every 1.0 cell locked
proc legalize {} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[dict exists $::before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
legalize
global_connect

# -----------------------------------------------------------------------------
# Repair of the new logic
# -----------------------------------------------------------------------------

# Only new cells may change; 1.0 cells are held, and 1.0 nets too unless
# the ECO has touched them.
estimate_parasitics -placement
set held_insts {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_insts $inst
  }
}
proc hold_nets {free} {
  set held {}
  foreach net [$::block getNets] {
    if {[dict exists $::nets_before [$net getName]] && ![dict exists $free [$net getName]]
        && [$net getSigType] ni {POWER GROUND CLOCK} && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  return $held
}
proc release_nets {held} {
  foreach net $held {
    $net setDoNotTouch 0
  }
}

# Tapped nets take buffers for fanout and slew. Timing repair then changes
# new cells and nets only, and the scan hop into the first new flop, at the
# hold margin of the chip's own repair.
set held_nets [hold_nets $tapped]
repair_design
release_nets $held_nets
set held_nets [hold_nets [dict create [$hop_net getName] $hop_net]]
repair_timing -setup -setup_margin 0.1 -skip_pin_swap
unset_dont_use [get_lib_cells {*/sg13g2_dlygate*}]
repair_timing -hold -hold_margin 0.2
release_nets $held_nets
foreach inst $held_insts {
  $inst setDoNotTouch 0
}
legalize
global_connect
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

# Nets whose pins changed or moved lose their wires.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach name $orphans {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set touched $name $net
  }
}
foreach name [lsort -unique $stubs] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set touched $name $net
  }
}
dict set touched [$hop_net getName] $hop_net
set rerouted 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
eco_note "nets to route [dict size $touched], of them 1.0 nets with wires $rerouted"

# Clock wires that the ECO does not touch must stay as they are: the router
# may move a neighbour's wires, and the chip's skew margin is small.
proc wire_signature {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set box [$wire getBBox]
  return [list [$wire getLength] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set clock_wires [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && ![dict exists $touched [$net getName]]} {
    dict set clock_wires [$net getName] [wire_signature $net]
  }
}
global_route -end_incremental

set route_args [list -output_drc $::env(REPORTS_DIR)/6_clip_drc.rpt -verbose 1 -drc_report_iter_step 5]
detailed_route {*}$route_args
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}
if {[check_antennas -report_file $::env(REPORTS_DIR)/6_clip_antennas.log]} {
  error "ECO: antenna violations remain after $rounds repairs"
}
if {![design_is_routed]} {
  error "ECO: the design has unrouted nets"
}
set moved_clocks 0
dict for {name signature} $clock_wires {
  if {[wire_signature [$block findNet $name]] ne $signature} {
    incr moved_clocks
    puts $log "  clock wire changed $name"
  }
}
eco_note "clock nets not touched [dict size $clock_wires], wires changed by the router $moved_clocks"
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------

set added 0
set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getMaster] ne "NULL" && [[$inst getMaster] getName] in $::env(FILL_CELLS)} continue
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
eco_note "cells added $added, resized $resized, moved $moved, removed [llength $removed_cells]"
close $log

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
puts "ECO written"
