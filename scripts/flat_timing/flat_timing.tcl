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

# Standard cells come from the flow's platform, whose views the flow and the
# signoff command time with. The kit's libs.ref copy is a later revision whose
# cells are about 4% slower at slow.
set cells  $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set tiles  {u_tile0 u_tile1 u_tile2 u_tile3}

# ============================================================================
# Libraries
# ============================================================================

if {$corner eq "slow"} {
  set cell_lib $cells/sg13g2_stdcell_slow_1p08V_125C.lib
  set pad_lib  $libs/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
  set sram_pvt slow_1p08V_125C
} elseif {$corner eq "fast"} {
  set cell_lib $cells/sg13g2_stdcell_fast_1p32V_m40C.lib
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

# A driver whose net has no load (an unused SRAM output, an unread port) has
# no wire to extract. Such drivers are counted apart, and every other driver
# must be annotated.
#
# A port placed on its bond pad meets the pad cell by abutment, so their net
# has no wire to extract either. Such a net joins exactly one port and the
# pad pin of one pad cell, and its driver is named in the log.
proc load_kind {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set port [get_ports -quiet $name]
    if {$port eq ""} {
      return loaded
    }
    set pin [sta::get_port_pin $port]
  }
  set iterator [$pin connected_pin_iterator]
  set loads 0
  set ports 0
  set pads 0
  set pins 0
  while {[$iterator has_next]} {
    set connected [$iterator next]
    incr pins
    if {[$connected is_load]} {
      incr loads
    }
    if {[$connected is_top_level_port]} {
      incr ports
    } elseif {[get_property $connected lib_pin_name] eq "pad"
              && [string match sg13g2_IOPad* [get_property [get_cells -of_objects $connected] ref_name]]} {
      incr pads
    }
  }
  $iterator finish
  if {$loads == 0} {
    return unloaded
  }
  if {$pins == 2 && $ports == 1 && $pads == 1} {
    return bonded
  }
  return loaded
}

proc report_unannotated {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  puts $text
  set counts [dict create loaded 0 partial 0 bonded 0 unloaded 0]
  set section ""
  foreach line [split $text "\n"] {
    if {[regexp {^Found [0-9]+ (partially )?unannotated drivers} $line -> partially]} {
      set section [expr {$partially eq "" ? "full" : "partial"}]
    } elseif {[regexp {^ (\S.*)$} $line -> name]} {
      if {$section eq "partial"} {
        dict incr counts partial
        continue
      }
      set kind [load_kind $name]
      dict incr counts $kind
      if {$kind eq "bonded"} {
        puts "flat_timing: bonded pad net at $name"
      }
    }
  }
  puts [format "flat_timing: unannotated drivers %d loaded %d partial %d bonded %d unloaded" \
    [dict get $counts loaded] [dict get $counts partial] [dict get $counts bonded] [dict get $counts unloaded]]
}

# Diodes listed from a SPEF are placed on their nets unless the netlist
# already has them, so that the extracted RC trees stay whole.
proc add_diodes {level list_path prefixes} {
  set handle [open $list_path]
  set diodes [split [string trim [read $handle]] "\n"]
  close $handle
  set added 0
  foreach diode $diodes {
    lassign $diode instance pin cell net
    foreach prefix $prefixes {
      if {[sta::find_instance $prefix$instance] ne "NULL"} {
        continue
      }
      set net_object [sta::find_net $prefix$net]
      if {$net_object eq "NULL"} {
        puts "flat_timing: error no net $prefix$net for antenna diode $prefix$instance"
        exit 1
      }
      make_instance $prefix$instance $cell
      connect_pin $net_object $prefix$instance/$pin
      incr added
    }
  }
  puts [format "flat_timing: %s antenna diodes %d in the SPEF %d added" $level [llength $diodes] $added]
}

if {$::env(FLAT_TOP_SPEF) eq "none"} {
  puts "flat_timing: parasitics absent"
} else {
  add_diodes top $::env(FLAT_TOP_DIODES) {""}
  add_diodes tile $::env(FLAT_TILE_DIODES) [lmap tile $tiles {string cat $tile /}]
  read_spef $::env(FLAT_TOP_SPEF)
  puts "flat_timing: top parasitics $corner $::env(FLAT_TOP_SPEF)"
  foreach tile $tiles {
    read_spef -path $tile $::env(FLAT_TILE_SPEF)
  }
  puts "flat_timing: tile parasitics $corner $::env(FLAT_TILE_SPEF)"
  puts "flat_timing: parasitics annotated"
  report_unannotated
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
# Paths through asynchronous clears
# ============================================================================

# On request, the clear pins become timing arcs to Q, so that a path from a
# reset register through a clear into the logic behind it is timed like any
# other (design review C10). The sign-off and the rest of this run leave
# them off.
if {[info exists ::env(FLAT_CLEAR_ARCS)] && $::env(FLAT_CLEAR_ARCS)} {
  set clear_pins [get_pins -hierarchical -filter "lib_pin_name == RESET_B"]
  if {[llength $clear_pins] == 0} {
    puts "flat_timing: error no RESET_B pins"
    exit 1
  }
  # Through the clear and on through the register's output, so that the
  # recovery and removal checks at the clear pins, which sign-off times
  # anyway, are left out
  set cleared_outputs [get_pins -of_objects [get_cells -of_objects $clear_pins] -filter "direction == output"]
  set ::sta_preset_clear_arcs_enabled 1
  foreach {kind min_max} {setup max hold min} {
    set paths [find_timing_paths -through $clear_pins -through $cleared_outputs -path_delay $min_max \
                 -group_path_count 1]
    if {[llength $paths] == 0} {
      puts "flat_timing: clear arcs $kind none of [llength $clear_pins] pins"
      continue
    }
    # A later search frees the paths found here, so the slack is read first.
    set slack [get_property [lindex $paths 0] slack]
    puts "flat_timing: clear arcs worst $kind path"
    report_checks -through $clear_pins -through $cleared_outputs -path_delay $min_max -group_path_count 1 \
      -format full_clock_expanded -digits 3
    puts [format "flat_timing: clear arcs %s %.3f of %d pins" $kind $slack [llength $clear_pins]]
  }
  set ::sta_preset_clear_arcs_enabled 0
}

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

# The lane targets hold in the functional mode, where scan enable does not
# select the shift data.
if {$::env(FCE_MODE) ne "func"} {
  puts "flat_timing: done"
  exit 0
}

# ============================================================================
# Receive lane clocks
# ============================================================================

# Late arrivals at a pin as {clock edge transition arrival}, each counted
# from the time of its own source edge. A falling source edge arrives half a
# period after the rising one, so report_arrival includes that offset.
proc edge_arrivals {pin clocks} {
  sta::redirect_string_begin
  report_arrival -digits 3 $pin
  set text [sta::redirect_string_end]
  set found {}
  foreach line [split $text "\n"] {
    if {![regexp {^\s*\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)\s*$} $line -> clock edge rise_early rise_late fall_early fall_late]} {
      continue
    }
    if {$clock ni $clocks} {
      continue
    }
    set waveform [[get_clocks $clock] waveform]
    set edge_time [sta::time_sta_ui [lindex $waveform [expr {$edge eq "v"}]]]
    foreach {transition late} [list r $rise_late f $fall_late] {
      if {$late ne "---"} {
        lappend found [list $clock $edge $transition [expr {$late - $edge_time}]]
      }
    }
  }
  return $found
}

# Every IHP register takes the rising edge at its clock pin, and a register
# on the falling lane clock gets that rise through an inversion. Its
# insertion is counted from the falling edge at the pad.
proc capture_arrival {pin clock} {
  set rises [lsearch -all -inline -index 2 [edge_arrivals $pin [list $clock]] r]
  if {[llength $rises] != 1} {
    puts "flat_timing: error [llength $rises] rising $clock arrivals at [get_full_name $pin]"
    exit 1
  }
  return [list [lindex $rises 0 1] [lindex $rises 0 3]]
}

# The capture registers are those that the lane's data and frame pins reach
# first, found from the timed paths rather than by name.
foreach lane {0 1} {
  set clock    rx_clk$lane
  set inputs   [get_ports [list rx${lane}_frame rx${lane}_data[*]]]
  set captures {}
  foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 1000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set cell [get_cells -of_objects [get_property $path endpoint]]
    foreach pin [get_pins -of_objects $cell -filter is_register_clock] {
      lappend captures [get_full_name $pin]
    }
  }
  set sinks [dict create rise {} fall {}]
  foreach name [lsort -unique $captures] {
    lassign [capture_arrival [get_pins $name] $clock] edge arrival
    dict lappend sinks [expr {$edge eq "v" ? "fall" : "rise"}] [list $name $arrival]
  }
  set all_sinks [concat [dict get $sinks rise] [dict get $sinks fall]]
  puts [format "flat_timing: rx%d_capture spread %.3f" $lane [spread rx${lane}_capture $all_sinks]]
  dict for {edge edge_sinks} $sinks {
    if {[llength $edge_sinks] > 0} {
      puts [format "flat_timing: rx%d_%s spread %.3f" $lane $edge [spread rx${lane}_$edge $edge_sinks]]
    }
  }
}

# ============================================================================
# Transmit pad times
# ============================================================================

# Data and frame leave on falling tx_ref edges and the forwarded clock on
# rising ones, so each pad time is counted from the edge that launched it.
# Both transitions of every pad count. Arrivals are taken at the ports, which
# are the pads' bond-side pins.
set transmit_clocks [list tx_ref tx_fwd tx_fwd0 tx_fwd1]
foreach lane {0 1} {
  set pad_times {}
  foreach port [get_ports [list tx${lane}_data[*] tx${lane}_frame tx${lane}_clk]] {
    set name [get_full_name $port]
    set arrivals [edge_arrivals $port $transmit_clocks]
    if {[llength $arrivals] == 0} {
      puts "flat_timing: error no transmit clock arrival at port $name"
      exit 1
    }
    if {[lsort -unique [lmap arrival $arrivals {lindex $arrival 2}]] ne {f r}} {
      puts "flat_timing: error port $name lacks a rising or a falling arrival"
      exit 1
    }
    foreach arrival $arrivals {
      lassign $arrival clock edge transition late
      lappend pad_times [list $name/[expr {$transition eq "r" ? "rise" : "fall"}] $late]
    }
  }
  set pad_times [lsort -real -index 1 $pad_times]
  puts [format "flat_timing: tx%d_pads pad_time max %.3f at %s" $lane [lindex $pad_times end 1] [lindex $pad_times end 0]]
  puts [format "flat_timing: tx%d_pads pad_time min %.3f at %s" $lane [lindex $pad_times 0 1] [lindex $pad_times 0 0]]
  puts [format "flat_timing: tx%d_pads sinks %d" $lane [llength $pad_times]]
  puts [format "flat_timing: tx%d_pads spread %.3f" $lane [expr {[lindex $pad_times end 1] - [lindex $pad_times 0 1]}]]
}

puts "flat_timing: done"
exit 0
