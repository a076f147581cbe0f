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
