# ============================================================================
# lane_timing.tcl : pin timing of lanes, SPI and scan, one corner
# ============================================================================

# Inputs come from the environment, set by lane_timing.py
foreach name {LANE_CORNER LANE_TOP_NETLIST LANE_TILE_NETLIST LANE_TOP_SPEF LANE_TILE_SPEF
              LANE_TOP_DIODES LANE_TILE_DIODES LANE_SDC LANE_FLAT_SCRIPT FCE_MODE} {
  if {![info exists ::env($name)]} {
    puts "lane_timing: error $name is not set"
    exit 1
  }
}
set corner $::env(LANE_CORNER)
set mode   $::env(FCE_MODE)
set libs   $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cells  $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set tiles  {u_tile0 u_tile1 u_tile2 u_tile3}

# ============================================================================
# Procs of the flat timing script
# ============================================================================

# The chip is read and annotated exactly as flat timing reads it, so its
# procs are taken from that script command by command. Its top-level
# commands are skipped, because they run the whole flat check.
proc source_procs {path names} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  set command ""
  set found {}
  foreach line [split $text "\n"] {
    append command $line "\n"
    if {![info complete $command]} {
      continue
    }
    if {[regexp {^\s*proc\s+(\S+)\s} $command -> name] && $name in $names} {
      uplevel #0 $command
      lappend found $name
    }
    set command ""
  }
  foreach name $names {
    if {$name ni $found} {
      puts "lane_timing: error no proc $name in $path"
      exit 1
    }
  }
}

source_procs $::env(LANE_FLAT_SCRIPT) {load_kind report_unannotated add_diodes edge_arrivals capture_arrival}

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
  puts "lane_timing: error unknown corner $corner"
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

read_verilog $::env(LANE_TILE_NETLIST)
read_verilog $::env(LANE_TOP_NETLIST)
link_design fce_top

foreach tile $tiles {
  set instance [get_cells $tile]
  if {[llength $instance] != 1 || [get_property $instance ref_name] ne "fce_tile"} {
    puts "lane_timing: error $tile is not linked to fce_tile"
    exit 1
  }
}

add_diodes top $::env(LANE_TOP_DIODES) {""}
add_diodes tile $::env(LANE_TILE_DIODES) [lmap tile $tiles {string cat $tile /}]
read_spef $::env(LANE_TOP_SPEF)
foreach tile $tiles {
  read_spef -path $tile $::env(LANE_TILE_SPEF)
}
report_unannotated

# ============================================================================
# Constraints
# ============================================================================

read_sdc $::env(LANE_SDC)
set_propagated_clock [all_clocks]
puts "lane_timing: mode $mode corner $corner"

# ============================================================================
# Path reports
# ============================================================================

# Each report is fenced by its section name, so that the parser can tell a
# missing or empty section from a short one.
proc section {name direction kind ports} {
  foreach port [get_ports $ports] {
    set port_name [get_full_name $port]
    puts "lane_timing: begin $name $port_name $kind"
    if {$direction eq "from"} {
      report_checks -from $port -path_delay $kind -group_path_count 1000 -endpoint_path_count 1 \
        -format full_clock_expanded -digits 4
    } else {
      report_checks -to $port -path_delay $kind -group_path_count 16 -endpoint_path_count 16 \
        -format full_clock_expanded -digits 4
    }
    puts "lane_timing: end $name $port_name $kind"
  }
}

if {$mode eq "func"} {

  # --------------------------------------------------------------------------
  # Receive lanes
  # --------------------------------------------------------------------------

  foreach lane {0 1} {
    foreach kind {max min} {
      section rx$lane from $kind [list rx${lane}_frame rx${lane}_data[*]]
    }
  }

  # Capture registers as flat timing finds them, from the timed paths
  foreach lane {0 1} {
    set clock    rx_clk$lane
    set captures {}
    foreach path [find_timing_paths -from [get_ports [list rx${lane}_frame rx${lane}_data[*]]] \
                    -path_delay max -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set cell [get_cells -of_objects [get_property $path endpoint]]
      foreach pin [get_pins -of_objects $cell -filter is_register_clock] {
        lappend captures [get_full_name $pin]
      }
    }
    foreach name [lsort -unique $captures] {
      lassign [capture_arrival [get_pins $name] $clock] edge arrival
      puts [format "lane_timing: capture rx%d %s %s %.4f" $lane [expr {$edge eq "v" ? "fall" : "rise"}] $name $arrival]
    }
  }

  # --------------------------------------------------------------------------
  # Transmit lanes
  # --------------------------------------------------------------------------

  # Only launches on the falling tx_ref edge are data. The resets of the
  # launch registers reach the same pins and are left out.
  foreach lane {0 1} {
    foreach kind {max min} {
      foreach port [get_ports [list tx${lane}_frame tx${lane}_data[*]]] {
        set port_name [get_full_name $port]
        puts "lane_timing: begin tx$lane $port_name $kind"
        report_checks -fall_from [get_clocks tx_ref] -to $port -path_delay $kind \
          -group_path_count 16 -endpoint_path_count 16 -format full_clock_expanded -digits 4
        puts "lane_timing: end tx$lane $port_name $kind"
      }
    }
  }

  # Pad times as flat timing takes them: late arrivals at the bond-side pins,
  # each from the tx_ref edge that launched it
  set transmit_clocks [list tx_ref tx_fwd tx_fwd0 tx_fwd1]
  foreach lane {0 1} {
    foreach port [get_ports [list tx${lane}_data[*] tx${lane}_frame tx${lane}_clk]] {
      set name [get_full_name $port]
      set arrivals [edge_arrivals $port $transmit_clocks]
      if {[llength $arrivals] == 0} {
        puts "lane_timing: error no transmit clock arrival at port $name"
        exit 1
      }
      foreach arrival $arrivals {
        lassign $arrival clock edge transition late
        puts [format "lane_timing: pad_time tx%d %s %s %s %.4f" $lane $name $clock \
          [expr {$transition eq "r" ? "rise" : "fall"}] $late]
      }
    }
  }

  # --------------------------------------------------------------------------
  # SPI
  # --------------------------------------------------------------------------

  foreach kind {max min} {
    section spi from $kind {spi_mosi spi_cs_n}
    section spi to $kind spi_miso
  }

} else {

  # --------------------------------------------------------------------------
  # Scan
  # --------------------------------------------------------------------------

  foreach kind {max min} {
    section scan from $kind scan_in[*]
    section scan to $kind scan_out[*]
  }
}

puts "lane_timing: done"
exit 0
