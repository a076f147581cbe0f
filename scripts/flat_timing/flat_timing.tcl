# ============================================================================
# flat_timing.tcl : chip and tiles timed flat, one corner
# ============================================================================

# Inputs come from the environment, set by flat_timing.py
foreach name {FLAT_CORNER FLAT_TOP_NETLIST FLAT_TILE_NETLIST FLAT_TOP_SPEF FLAT_TILE_SPEF FLAT_SDC FCE_MODE} {
  if {![info exists ::env($name)]} {
    puts "flat_timing: error $name is not set"
    exit 1
  }
}
set corner $::env(FLAT_CORNER)
set libs   $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tiles  {u_tile0 u_tile1 u_tile2 u_tile3}

# ============================================================================
# Libraries
# ============================================================================

if {$corner eq "slow"} {
  set cell_lib $libs/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  set pad_lib  $libs/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
  set sram_pvt slow_1p08V_125C
} elseif {$corner eq "fast"} {
  set cell_lib $libs/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
  set pad_lib  $libs/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
  set sram_pvt fast_1p32V_m55C
} else {
  puts "flat_timing: error unknown corner $corner"
  exit 1
}

read_liberty $cell_lib
read_liberty $pad_lib
foreach sram {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
  read_liberty $libs/sg13g2_sram/lib/${sram}_${sram_pvt}.lib
}

# ============================================================================
# Netlists and parasitics
# ============================================================================

read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design fce_top

foreach tile $tiles {
  set instance [get_cells $tile]
  if {[llength $instance] != 1 || [get_property $instance ref_name] ne "fce_tile"} {
    puts "flat_timing: error $tile is not linked to fce_tile"
    exit 1
  }
}

if {$::env(FLAT_TOP_SPEF) eq "none"} {
  puts "flat_timing: parasitics absent"
} else {
  read_spef $::env(FLAT_TOP_SPEF)
  foreach tile $tiles {
    read_spef -path $tile $::env(FLAT_TILE_SPEF)
  }
  puts "flat_timing: parasitics annotated"
  report_parasitic_annotation
}

# ============================================================================
# Constraints
# ============================================================================

read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# ============================================================================
# Slack
# ============================================================================

report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3

puts "flat_timing: worst setup path"
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -digits 3
puts "flat_timing: worst hold path"
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded -digits 3

# ============================================================================
# Clock insertion and skew
# ============================================================================

# Late arrival of the rising core_clk edge as a rise at a clock pin, which
# is its insertion delay from the core_clk port. No register takes the
# falling edge of core_clk, so a sink reached only through an inversion
# stops the run.
proc insertion {pin} {
  sta::redirect_string_begin
  report_arrival -digits 3 $pin
  set text [sta::redirect_string_end]
  if {[regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return $late
  }
  puts "flat_timing: error no rising core_clk arrival at [get_full_name $pin]: [string trim $text]"
  exit 1
}

proc spread {name sinks} {
  if {[llength $sinks] == 0} {
    puts "flat_timing: error no $name clock pins"
    exit 1
  }
  set sinks [lsort -real -index 1 $sinks]
  puts [format "flat_timing: %s insertion max %.3f at %s" $name [lindex $sinks end 1] [lindex $sinks end 0]]
  puts [format "flat_timing: %s insertion min %.3f at %s" $name [lindex $sinks 0 1] [lindex $sinks 0 0]]
  puts [format "flat_timing: %s sinks %d" $name [llength $sinks]]
  return [expr {[lindex $sinks end 1] - [lindex $sinks 0 1]}]
}

set tile_sinks  {}
set chip_sinks  {}
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
  if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  set sink [list [get_full_name $pin] [insertion $pin]]
  lappend chip_sinks $sink
  if {[string match u_tile* [lindex $sink 0]]} {
    lappend tile_sinks $sink
  }
}

# SRAM clock pins are listed apart from the registers
set sram_sinks {}
foreach macro [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
  foreach pin [get_pins -of_objects $macro] {
    if {[get_property $pin lib_pin_name] in {A_CLK B_CLK}} {
      lappend sram_sinks [list [get_full_name $pin] [insertion $pin]]
    }
  }
}

spread tile $tile_sinks
foreach tile $tiles {
  spread $tile [lsearch -all -inline -glob -index 0 $tile_sinks $tile/*]
}
spread sram $sram_sinks
puts [format "flat_timing: chip skew %.3f" [spread chip $chip_sinks]]
puts [format "flat_timing: chip skew with SRAMs %.3f" [spread all [concat $chip_sinks $sram_sinks]]]

puts "flat_timing: done"
exit 0
