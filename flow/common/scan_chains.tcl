# =============================================================================
# scan_chains.tcl : stitch scan flops into chains by location
# =============================================================================

# Flops are split into equal chains by height, and each chain runs a
# serpentine through bands of the given height, so neighbours in the chain
# are neighbours on the die.
proc scan_stitch {chain_count band scan_in scan_out} {
  set block [ord::get_db_block]

  set flops {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm SCE] eq "NULL"} {
      continue
    }
    lassign [$inst getLocation] x y
    lappend flops [list $inst [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  if {[llength $flops] < $chain_count} {
    utl::error FLW 920 "Only [llength $flops] scan flops for $chain_count chains."
  }

  set flops [lsort -real -index 2 $flops]
  set per_chain [expr {int(ceil([llength $flops] / double($chain_count)))}]
  set lengths {}

  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]

    # Serpentine order (lsort is a stable merge sort)
    set ordered {}
    foreach flop $members {
      lassign $flop inst x y
      set row [expr {int(floor($y / $band))}]
      set key [expr {$row % 2 ? -$x : $x}]
      lappend ordered [list $inst $row $key]
    }
    set ordered [lsort -real -index 2 $ordered]
    set ordered [lsort -integer -index 1 $ordered]

    set in_term  [$block findBTerm [format $scan_in $chain]]
    set out_term [$block findBTerm [format $scan_out $chain]]
    if {$in_term eq "NULL" || $out_term eq "NULL"} {
      utl::error FLW 921 "Chain $chain has no ports [format $scan_in $chain] and [format $scan_out $chain]."
    }

    set previous [$in_term getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [format $scan_in $chain]]
      $in_term connect $previous
    }
    foreach entry $ordered {
      set inst [lindex $entry 0]
      set scd [$inst findITerm SCD]
      if {[$scd getNet] ne "NULL"} {
        $scd disconnect
      }
      $scd connect $previous
      set q [$inst findITerm Q]
      set previous [$q getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
        $q connect $previous
      }
    }

    # The port was tied low until now
    set old_net [$out_term getNet]
    if {$old_net ne "NULL"} {
      $out_term disconnect
      scan_drop_idle_tie $old_net
    }
    if {[$previous getBTermCount] > 0} {
      # Q already drives a port: give scan_out a buffer of its own
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] \
        "scan_out_buffer_$chain"]
      [$buffer findITerm A] connect $previous
      set previous [odb::dbNet_create $block "scan_out_net_$chain"]
      [$buffer findITerm X] connect $previous
    }
    $out_term connect $previous
    lappend lengths [llength $ordered]
  }

  utl::info FLW 922 "Scan chains stitched, lengths: [join $lengths {, }]."
  return $lengths
}

# A tie cell that no longer drives anything is removed.
proc scan_drop_idle_tie {net} {
  if {[$net getBTermCount] > 0} {
    return
  }
  set drivers {}
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0} {
    return
  }
  foreach inst $drivers {
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# Scan inputs that a net reaches through buffers
proc scan_loads {net} {
  set found {}
  set front [list $net]
  while {[llength $front] > 0} {
    set front [lassign $front net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found $iterm
      } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend front $output
        }
      }
    }
  }
  return $found
}

# A chain stitched before the pins were placed begins where its serpentine
# starts. It is turned round to begin at the flop nearest its scan-in pin,
# at the cost of one long hop where its old ends meet. Its last flop is then
# no longer chosen, so the chain must hold no synchronizer. A first flop
# further than reach (um) from the pin is moved to the core edge beside it,
# for detailed placement to legalize.
proc scan_start_at_port {chain_count scan_in scan_out reach} {
  set block [ord::get_db_block]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set in_term  [$block findBTerm [format $scan_in $chain]]
    set out_term [$block findBTerm [format $scan_out $chain]]

    # Flops in chain order, through port and repair buffers
    set members {}
    set net [$in_term getNet]
    while {1} {
      set next [scan_loads $net]
      if {[llength $next] == 0} {
        break
      }
      if {[llength $next] > 1 || [llength $members] > 100000} {
        utl::error FLW 923 "Chain $chain does not run as one line at [$net getName]."
      }
      lappend members [[lindex $next 0] getInst]
      set net [[[[lindex $next 0] getInst] findITerm Q] getNet]
    }
    if {[llength $members] < 2} {
      utl::error FLW 924 "Chain $chain has [llength $members] flops."
    }

    lassign [$in_term getFirstPinLocation] found pin_x pin_y
    if {!$found} {
      utl::error FLW 925 "[format $scan_in $chain] is not placed."
    }
    set first 0
    set nearest ""
    set index 0
    foreach inst $members {
      lassign [[$inst findITerm SCD] getAvgXY] found x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
        set first $index
      }
      incr index
    }
    set start [lindex $members $first]
    if {[ord::dbu_to_microns $nearest] > $reach} {
      set core [$block getCoreArea]
      set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
      set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
      set x [expr {[$core xMax] - [[$start getMaster] getWidth] - $site_width}]
      set y [expr {[$core yMin] + (($pin_y - [$core yMin]) / $row_height) * $row_height}]
      $start setLocation $x $y
      utl::info FLW 927 [format "Chain %d: first flop moved from %.1f um to the edge beside its pin." \
        $chain [ord::dbu_to_microns $nearest]]
    }
    if {$first == 0} {
      continue
    }

    # The new start takes the scan-in net, the old start follows the old
    # end, and scan-out moves to the net that fed the new start.
    set head [lindex $members 0]
    set tail [lindex $members end]
    set in_net [[$head findITerm SCD] getNet]
    set end_net [[$start findITerm SCD] getNet]
    set tail_net [[$tail findITerm Q] getNet]
    [$start findITerm SCD] disconnect
    [$start findITerm SCD] connect $in_net
    [$head findITerm SCD] disconnect
    [$head findITerm SCD] connect $tail_net

    set out_net [$out_term getNet]
    set driver ""
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver ne "" && [string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      [$driver findITerm A] disconnect
      [$driver findITerm A] connect $end_net
    } else {
      $out_term disconnect
      if {[$end_net getBTermCount] > 0} {
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] \
          "scan_out_buffer_$chain"]
        lassign [$start getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $end_net
        set end_net [odb::dbNet_create $block "scan_out_net_$chain"]
        [$buffer findITerm X] connect $end_net
      }
      $out_term connect $end_net
    }
    utl::info FLW 926 [format "Chain %d starts at flop %d of %d, %.1f um from its scan-in pin." \
      $chain $first [llength $members] [ord::dbu_to_microns $nearest]]
  }
}
