# =============================================================================
# report_place.tcl : placed tile figures
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(TILE_COMMON_FLOW)/checks.tcl
estimate_parasitics -placement

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Timing
# -----------------------------------------------------------------------------

puts "\nSetup, slow corner"
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -corner slow -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3
puts "\nHold, fast corner"
report_worst_slack -min -digits 3
report_checks -path_delay min -corner fast -digits 3

# -----------------------------------------------------------------------------
# Area and utilization
# -----------------------------------------------------------------------------

report_design_area
set flops 0
set scan_flops 0
set gates 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    incr scan_flops
  } elseif {[string match sg13g2_df* $master]} {
    incr flops
  } elseif {[string match sg13g2_*lgcp* $master]} {
    incr gates
  }
}
puts [format "Flops: %d scan, %d plain. Clock gates: %d." $scan_flops $flops $gates]

# -----------------------------------------------------------------------------
# SRAM output registers
# -----------------------------------------------------------------------------

# Distance from each DOUT pin to the register pin that it drives
puts "\nSRAM DOUT to register, um"
puts [format "%-34s %5s %8s %8s %s" macro bits mean worst worst_bit]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set total 0.0
  set count 0
  set worst 0.0
  set worst_bit ""
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![string match *_DOUT* $name] || [$iterm getNet] eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    foreach sink [[$iterm getNet] getITerms] {
      if {$sink eq $iterm} {
        continue
      }
      lassign [$sink getAvgXY] found sink_x sink_y
      set distance [ord::dbu_to_microns [expr {abs($sink_x - $x) + abs($sink_y - $y)}]]
      set total [expr {$total + $distance}]
      incr count
      if {$distance > $worst} {
        set worst $distance
        set worst_bit "$name -> [[$sink getInst] getName]"
      }
    }
  }
  if {$count > 0} {
    puts [format "%-34s %5d %8.1f %8.1f %s" [$inst getName] $count [expr {$total / $count}] $worst $worst_bit]
  }
}

# -----------------------------------------------------------------------------
# Port registers
# -----------------------------------------------------------------------------

# Distance from each input pin to the registers that it feeds, through buffers
proc port_register_distances {net x y} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match sg13g2_buf* [$master getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found {*}[port_register_distances [$out getNet] $x $y]
        }
      }
    } elseif {[$master isSequential] && [[$iterm getMTerm] getName] eq "D"} {
      lassign [$iterm getAvgXY] ok sink_x sink_y
      lappend found [ord::dbu_to_microns [expr {abs($sink_x - $x) + abs($sink_y - $y)}]]
    }
  }
  return $found
}

set worst 0.0
set worst_port ""
set ports 0
foreach term [$block getBTerms] {
  if {[$term getIoType] ne "INPUT" || [$term getSigType] ne "SIGNAL" || [$term getNet] eq "NULL"} {
    continue
  }
  if {[$term getName] in {core_clk rst_n scan_en test_mode}} {
    continue
  }
  lassign [$term getFirstPinLocation] ok x y
  foreach distance [port_register_distances [$term getNet] $x $y] {
    incr ports
    if {$distance > $worst} {
      set worst $distance
      set worst_port [$term getName]
    }
  }
}
puts [format "\nInput pin to register: %d registers, worst %.1f um (%s)" $ports $worst $worst_port]

# -----------------------------------------------------------------------------
# Congestion estimate
# -----------------------------------------------------------------------------

if {[info exists ::env(TILE_REPORT_GLOBAL_ROUTE)] && $::env(TILE_REPORT_GLOBAL_ROUTE)} {
  global_route -allow_congestion -verbose -congestion_report_file $::env(REPORTS_DIR)/tile_place_congestion.rpt
  puts "Global route on the placed tile: see the overflow table above."
}
