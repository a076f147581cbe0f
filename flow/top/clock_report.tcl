# =============================================================================
# clock_report.tcl : clock insertion, skew and lane spreads of the chip
# =============================================================================

source $::env(TOP_COMMON_FLOW)/clock_moves.tcl

# The tile's own insertion, as the middle of the clock tree paths that its
# Liberty view gives for core_clk, unless TOP_TILE_INSERTION names the slow
# and fast figures
proc top_tile_insertion {} {
  if {$::env(TOP_TILE_INSERTION) ne "auto"} {
    return $::env(TOP_TILE_INSERTION)
  }
  set figures {}
  foreach lib [list $::env(TOP_TILE_SLOW_LIB) $::env(TOP_TILE_FAST_LIB)] {
    set file [open $lib]
    set text [read $file]
    close $file
    set paths {}
    foreach kind {min max} {
      set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}]
      if {![regexp $pattern $text -> value]} {
        utl::error FLW 1030 "No $kind clock tree path in $lib."
      }
      lappend paths $value
    }
    lappend figures [expr {([lindex $paths 0] + [lindex $paths 1]) / 2.0}]
  }
  return $figures
}

# Clock pins of the registers that a pad clock reaches, each with its edge
proc top_clock_sinks {pad} {
  set block [ord::get_db_block]
  set root [[[$block findInst $pad] findITerm p2c] getNet]
  set sinks {}
  set front [list [list $root rise]]
  set seen [dict create]
  while {[llength $front] > 0} {
    set front [lassign $front entry]
    lassign $entry net edge
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set name [$master getName]
      set pin [[$iterm getMTerm] getName]
      set output NULL
      set next $edge
      if {[string match *lgcp* $name]} {
        set output [$inst findITerm GCLK]
      } elseif {[$master isBlock] || $pin eq "CLK"} {
        lappend sinks [list $inst $pin $edge]
        continue
      } elseif {[string match sg13g2_inv_* $name]} {
        set output [$inst findITerm Y]
        set next [expr {$edge eq "rise" ? "fall" : "rise"}]
      } elseif {[string match sg13g2_buf_* $name] || [string match sg13g2_dlygate* $name]} {
        set output [$inst findITerm X]
      }
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend front [list [$output getNet] $next]
      }
    }
  }
  return $sinks
}

# Each pad of a transmit lane with its time after the tx_ref edge that
# launches it: a rising edge for the forwarded clock, a falling one for data
# and frame
proc top_lane_pad_times {lane min_max} {
  clock_update
  set block [ord::get_db_block]
  set period 16.666
  set times [dict create]
  foreach port [list tx${lane}_clk tx${lane}_frame tx${lane}_data\[0\] tx${lane}_data\[1\] \
                  tx${lane}_data\[2\] tx${lane}_data\[3\]] {
    set shift [expr {[string match *_clk $port] ? 0.0 : $period / 2.0}]
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
      if {[[$iterm getMTerm] getName] ne "pad" || [[$iterm getInst] findITerm c2p] eq "NULL"} {
        continue
      }
      foreach rise_fall {rise fall} {
        set arrival [clock_arrival [sta::find_pin "[[$iterm getInst] getName]/pad"] $min_max $rise_fall]
        if {$arrival ne ""} {
          dict set times $port/$rise_fall [expr {fmod($arrival - $shift + $period, $period)}]
        }
      }
    }
  }
  return $times
}

# The worst pad-time spread of the two lanes at either corner
proc top_lane_spread {} {
  set worst 0.0
  foreach lane {0 1} {
    foreach min_max {max min} {
      set worst [expr {max($worst, [clock_spread [dict values [top_lane_pad_times $lane $min_max]]])}]
    }
  }
  return $worst
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

proc top_clock_report {path} {
  clock_update
  set out [open $path w]
  lassign [top_tile_insertion] slow_insertion fast_insertion
  puts $out "# Clock figures, ns. Slow is the latest arrival, fast the earliest."
  puts $out [format "# Tile insertion taken as %.3f ns at slow and %.3f ns at fast" \
    $slow_insertion $fast_insertion]

  # core_clk: tile pins plus the tile's own insertion, against the top's registers
  set sinks [top_clock_sinks u_pad_core_clk]
  set tiles {}
  set registers {}
  foreach sink $sinks {
    if {[[[lindex $sink 0] getMaster] isBlock]} {
      lappend tiles $sink
    } else {
      lappend registers $sink
    }
  }
  foreach {corner min_max insertion} [list slow max $slow_insertion fast min $fast_insertion] {
    set tile_pins [clock_sink_arrivals $tiles $min_max 0]
    set tile_registers [lmap value $tile_pins {expr {$value + $insertion}}]
    set top_registers [clock_sink_arrivals $registers $min_max 0]
    set all [concat $tile_registers $top_registers]
    puts $out [format "core_clk %-4s tile pins %.3f to %.3f, top registers %.3f to %.3f (mean %.3f), insertion %.3f, skew %.3f" \
      $corner [tcl::mathfunc::min {*}$tile_pins] [tcl::mathfunc::max {*}$tile_pins] \
      [tcl::mathfunc::min {*}$top_registers] [tcl::mathfunc::max {*}$top_registers] \
      [clock_mean $top_registers] [tcl::mathfunc::max {*}$all] [clock_spread $all]]
  }

  # Receive lanes: insertion and spread at the capture registers
  foreach lane {0 1} {
    set sinks [top_clock_sinks u_pad_rx${lane}_clk]
    set half [expr {33.333 / 2.0}]
    foreach {corner min_max} {slow max fast min} {
      set all [clock_sink_arrivals $sinks $min_max $half]
      set capture [clock_sink_arrivals $sinks $min_max $half "u_rx$lane.rise_*"]
      set capture [concat $capture [clock_sink_arrivals $sinks $min_max $half "u_rx$lane.fall_*"]]
      puts $out [format "rx_clk%d   %-4s insertion %.3f, spread %.3f over %d registers, capture spread %.3f over %d" \
        $lane $corner [tcl::mathfunc::max {*}$all] [clock_spread $all] [llength $all] \
        [clock_spread $capture] [llength $capture]]
    }
  }

  # Transmit lanes: each pad's arrival after its launching tx_ref edge
  foreach lane {0 1} {
    foreach {corner min_max} {slow max fast min} {
      set times [top_lane_pad_times $lane $min_max]
      puts $out [format "tx lane %d %-4s pad-time spread %.3f" $lane $corner \
        [clock_spread [dict values $times]]]
      puts $out "  [join [lmap {name value} $times {format "%s %.3f" $name $value}] {, }]"
    }
  }

  close $out
  set in [open $path]
  puts [read $in]
  close $in
  report_clock_latency -digits 3
}
