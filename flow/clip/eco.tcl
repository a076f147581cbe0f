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

# The same for the timing round, which reads the ECO's database alone
set state [open $::env(RESULTS_DIR)/eco_before.txt w]
dict for {name entry} $before {
  puts $state [list $name {*}$entry]
}
close $state
set state [open $::env(RESULTS_DIR)/eco_nets_before.txt w]
puts $state [dict keys $nets_before]
close $state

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

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return {}
}

proc rank_order {a b} {
  foreach index {0 1 2} {
    set difference [expr {[lindex $a $index] - [lindex $b $index]}]
    if {$difference} {
      return $difference
    }
  }
  return 0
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
      # The driver's own net comes first, then nets of its buffers. A net
      # behind a hold delay cell or on a scan input is late, and is taken
      # last. Within a rank a net with room under the fanout limit wins.
      set ranked {}
      foreach candidate [dict get $edge candidates] {
        set inst [find_inst [dict get $candidate inst]]
        if {$inst eq "NULL"} continue
        set iterm [$inst findITerm [dict get $candidate pin]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        if {[$net getSigType] in {POWER GROUND CLOCK}} continue
        set rank [expr {[dict get $candidate kind] eq "pin" ? 0 : 1}]
        set driver [net_driver $net]
        if {[dict get $candidate pin] in {SCD SCE}
            || ($driver ne {} && [regexp {dlygate|dlyb} [[$driver getMaster] getName]])} {
          set rank 2
        }
        set full [expr {[net_loads $net] >= 8}]
        lappend ranked [list $rank $full [llength $ranked] $net]
      }
      if {$ranked eq {}} {
        error "ECO: none of [llength [dict get $edge candidates]] places of an old net is in the database"
      }
      set net [lindex [lsort -command rank_order $ranked] 0 3]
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

# The new flops sit beside the anchor register, on the leaves of its clock
# group (CLIP_CLOCK_GROUP), and are stitched after it in its scan chain.
# The anchor is named as in the RTL; synthesis adds a $_DFF... suffix.
set anchor [find_inst $::env(CLIP_SCAN_AFTER)]
if {$anchor eq "NULL"} {
  set prefix "[db_name $::env(CLIP_SCAN_AFTER)]\$"
  foreach inst [$block getInsts] {
    if {[string first $prefix [$inst getName]] == 0} {
      set anchor $inst
      break
    }
  }
}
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

# Scan enable: a net that already drives flops of the clock group, with room
proc in_group {name} {
  foreach pattern $::env(CLIP_CLOCK_GROUP) {
    if {[string match [db_name $pattern] $name]} {
      return 1
    }
  }
  return 0
}

proc nets_on_pin {pin} {
  set nets [dict create]
  foreach inst [$::block getInsts] {
    if {![in_group [$inst getName]]} continue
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
  error "ECO: no $what net of the clock group has room under the fanout limit"
}
set scan_enables [nets_on_pin SCE]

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

# New cells are placed in order from their inputs: each at the mean place of
# the cells that drive it, and a cell that drives a register at that
# register. The long nets between the combiner and the register file then
# run from one cell to the next, where repair can buffer them.
proc pin_point {iterm} {
  set inst [$iterm getInst]
  if {[$inst getPlacementStatus] eq "NONE"} {
    return {}
  }
  return [$inst getLocation]
}

proc place_at_mean {inst points} {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
  }
  set count [llength $points]
  $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  $inst setPlacementStatus PLACED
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
set targets [dict create]
foreach inst $added_registers {
  dict set targets [$inst getName] 1
}
foreach register [dict get $plan changed_registers] {
  dict set targets [[find_inst [dict get $register name]] getName] 1
}

set waiting $new_cells
while {[llength $waiting]} {
  set still {}
  foreach inst $waiting {
    set register {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        if {[dict exists $targets [[$load getInst] getName]]} {
          set register [$load getInst]
        }
      }
    }
    if {$register ne {}} {
      place_at_mean $inst [list [$register getLocation]]
      continue
    }
    set points {}
    set ready 1
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set driver [net_driver [$iterm getNet]]
      if {$driver eq {}} {
        foreach bterm [[$iterm getNet] getBTerms] {
          set box [$bterm getBBox]
          lappend points [list [$box xMin] [$box yMin]]
        }
        continue
      }
      if {[$driver getPlacementStatus] eq "NONE"} {
        set ready 0
        break
      }
      lappend points [$driver getLocation]
    }
    if {$ready && [llength $points]} {
      place_at_mean $inst $points
    } else {
      lappend still $inst
    }
  }
  if {[llength $still] == [llength $waiting]} {
    # Cells with no placed driver, ties among them, go to their loads.
    foreach inst $still {
      set points {}
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL"} continue
        foreach other [[$iterm getNet] getITerms] {
          set point [pin_point $other]
          if {$point ne {} && [$other getInst] ne $inst} {
            lappend points $point
          }
        }
      }
      if {![llength $points]} {
        error "ECO: [$inst getName] joins no placed cell"
      }
      place_at_mean $inst $points
    }
    break
  }
  set waiting $still
}

# Clock: each new flop joins the nearest leaf of the clock group that has
# room under the fanout limit of 8.
set leaves [dict create]
foreach inst [$block getInsts] {
  if {![in_group [$inst getName]] || ![[$inst getMaster] isSequential]} continue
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
    error "ECO: no leaf of the clock group within 60 um has room for [$inst getName]"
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

# 1.0 nets are held unless the ECO has touched them. The resizer cannot
# buffer in front of a held cell, so 1.0 cells stay free here, and any that
# it resizes get their 1.0 master back afterwards.
estimate_parasitics -placement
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

# Tapped nets take buffers for fanout and slew. Placement parasitics read
# the routed 1.0 chip several ns short of its extraction, so timing is
# repaired later on the extraction of the routed ECO (eco_timing.tcl).
set held_nets [hold_nets $tapped]
repair_design -slew_margin 20 -cap_margin 20 -max_wire_length 400
release_nets $held_nets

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
dict for {name entry} $before {
  if {[$block findInst $name] eq "NULL" && [lindex $entry 0] ni $::env(FILL_CELLS)
      && $name ni $removed_cells} {
    error "ECO: repair removed the 1.0 cell $name"
  }
}
eco_note "repair: 1.0 cells given their master back $restored"
legalize
global_connect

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
  return [$wire count]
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

orfs_write_db $::env(RESULTS_DIR)/6_0_eco.odb
puts "ECO written"
