# =============================================================================
# fences.tcl : region fences for the lanes and the SPI logic
# =============================================================================

# The global placer counts every fixed cell of the die, the tiles among them,
# against each region's room and diverges (GPL-0304). Fence members are
# therefore seeded in their fences and held FIRM through global placement,
# and the regions are made after it, for the legalizer.

proc fence_microns {value} {
  return [ord::dbu_to_microns $value]
}

proc fence_extent {patterns} {
  set block [ord::get_db_block]
  set boxes {}
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend boxes [$inst getBBox]
      }
    }
  }
  if {$boxes eq {}} {
    utl::error FLW 960 "No instance matches $patterns."
  }
  set x1 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set y1 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set x2 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set y2 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  return [list [fence_microns $x1] [fence_microns $y1] [fence_microns $x2] [fence_microns $y2]]
}

# -----------------------------------------------------------------------------
# Fence boxes
# -----------------------------------------------------------------------------

# One entry a fence: name, x1 y1 x2 y2 in microns. Strips beside the pads
# keep a channel to the core edge and to the tile keep-outs, because repair
# and tree buffers join no group and are legalized outside the fences.
proc fence_boxes {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_x1 [fence_microns [$core xMin]]
  set core_x2 [fence_microns [$core xMax]]
  set core_y2 [fence_microns [$core yMax]]
  set band_x1 [lindex [fence_extent {u_tile0 u_tile1}] 2]
  set band_x2 [lindex [fence_extent {u_tile2 u_tile3}] 0]

  set edge_channel 10.0
  set strip_width  150.0
  set pad_reach    40.0
  set band_channel 30.0
  set spi_depth    260.0

  set fences {}
  foreach lane {0 1} {
    lassign [fence_extent [list *u_pad_rx${lane}_*]] x1 y1 x2 y2
    lappend fences [list rx$lane [expr {$core_x1 + $edge_channel}] [expr {$y1 - $pad_reach}] \
      [expr {$core_x1 + $edge_channel + $strip_width}] [expr {$y2 + $pad_reach}]]
    lassign [fence_extent [list *u_pad_tx${lane}_*]] x1 y1 x2 y2
    set lane_y1($lane) [expr {$y1 - $pad_reach}]
    set lane_y2($lane) [expr {$y2 + $pad_reach}]
    lappend fences [list tx$lane [expr {$core_x2 - $edge_channel - $strip_width}] $lane_y1($lane) \
      [expr {$core_x2 - $edge_channel}] $lane_y2($lane)]
  }

  # Shared transmit logic beside the tx_ref pad, between the lanes
  lappend fences [list tx [expr {$core_x2 - $edge_channel - $strip_width}] \
    [expr {$lane_y2(0) + $edge_channel}] [expr {$core_x2 - $edge_channel}] \
    [expr {$lane_y1(1) - $edge_channel}]]

  lappend fences [list spi [expr {$band_x1 + $band_channel}] \
    [expr {$core_y2 - $edge_channel - $spi_depth}] \
    [expr {$band_x2 - $band_channel}] [expr {$core_y2 - $edge_channel}]]

  # Edges on whole sites and rows. The legalizer counts a site that a fence
  # only partly covers as inside, and the check after it does not.
  set core_y1 [fence_microns [$core yMin]]
  set site 0.48
  set row 3.78
  set snapped {}
  foreach fence $fences {
    lassign $fence name x1 y1 x2 y2
    lappend snapped [list $name \
      [expr {$core_x1 + ceil(($x1 - $core_x1) / $site - 1e-6) * $site}] \
      [expr {$core_y1 + ceil(($y1 - $core_y1) / $row - 1e-6) * $row}] \
      [expr {$core_x1 + floor(($x2 - $core_x1) / $site + 1e-6) * $site}] \
      [expr {$core_y1 + floor(($y2 - $core_y1) / $row + 1e-6) * $row}]]
  }
  return $snapped
}

# -----------------------------------------------------------------------------
# Members
# -----------------------------------------------------------------------------

# Flops and hand-placed cells keep their module path, and synthesis numbers
# its gates. A numbered gate takes the group that most of its labelled
# neighbours share, over nets of small fanout, until nothing changes. Clock,
# reset and other wide nets carry no vote. Cells labelled free, the FIFO and
# reset control among them, and the band logic are placed freely. The SPI
# port's core_clk side stays free too, beside the register file's read
# multiplexer. The two reset synchronizers of the tx_ref domain join the
# shared transmit fence beside the tx_ref pad: placed freely they sat in the
# corridor between the tile columns with the reset control, and their clock
# crossed a tile column unbuffered, 1.2 mm from the tree's nearest buffer
# (run C26: 239.59 ps of clock slew at typ against 150 on
# u_reset.u_fifo_read_reset_sync.second_stage in sign-off run S32; C27 the
# same on u_tx_reset_sync).
proc fence_members {} {
  set block [ord::get_db_block]
  set rules {
    u_rx0.*               rx0
    u_rx1.*               rx1
    u_tx.tx0_*            tx0
    u_tx.lane0_*          tx0
    u_tx.u_fwd_delay0.*   tx0
    u_tx.tx1_*            tx1
    u_tx.lane1_*          tx1
    u_tx.u_fwd_delay1.*   tx1
    u_tx.*                tx
    u_spi.request*        free
    u_spi.acknowledge*    free
    u_spi.response*       free
    u_spi.u_request_sync* free
    u_spi.*               spi
    u_combiner.*          band
    u_regfile.*           band
    u_loader.*            band
    u_aligner.*           band
    u_tx_fifo.*           free
    u_reset.u_tx_reset_sync.*        tx
    u_reset.u_fifo_read_reset_sync.* tx
    u_reset.*             free
  }

  set numbered {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isCore] || [$inst isFixed]} {
      continue
    }
    set label {}
    foreach {pattern name} $rules {
      if {[string match $pattern [$inst getName]]} {
        set label $name
        break
      }
    }
    if {$label ne {}} {
      set group_of($inst) $label
    } elseif {[string match {_*_} [$inst getName]]} {
      lappend numbered $inst
    }
  }

  set max_fanout 12
  for {set round 0} {$round < 40} {incr round} {
    set labelled {}
    foreach inst $numbered {
      if {[info exists group_of($inst)]} {
        continue
      }
      set votes [dict create]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        set pins [$net getITerms]
        if {[llength $pins] > $max_fanout} {
          continue
        }
        foreach pin $pins {
          set other [$pin getInst]
          if {$other ne $inst && [info exists group_of($other)]} {
            dict incr votes $group_of($other)
          }
        }
      }
      if {[dict size $votes] > 0} {
        lappend labelled $inst [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
      }
    }
    if {$labelled eq {}} {
      break
    }
    foreach {inst label} $labelled {
      set group_of($inst) $label
    }
  }
  return [array get group_of]
}

# -----------------------------------------------------------------------------
# Seeds
# -----------------------------------------------------------------------------

# Members that share a small net with a pad start on the fence edge nearest
# the pad, level with it. Clock pads drive wide nets and set no seed. The others fill a grid from the pad side inward, in name order so that
# the bits of a register sit together. Seeds must not pile up, or the
# placer's overflow never falls to its target.
proc fence_pad_point {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 4} {
      continue
    }
    foreach pin [$net getITerms] {
      if {[string match sg13g2_IOPad* [[[$pin getInst] getMaster] getName]]} {
        set pad [[$pin getInst] getBBox]
        return [list [fence_microns [expr {([$pad xMin] + [$pad xMax]) / 2}]] \
                     [fence_microns [expr {([$pad yMin] + [$pad yMax]) / 2}]]]
      }
    }
  }
  return {}
}

# The legalizer keeps a cell whose origin lies in its fence, but the check
# after it wants the whole cell inside. Seeds keep clear of the far edges,
# so that a cell can still grow in repair.
proc fence_put {inst x y box} {
  lassign $box x1 y1 x2 y2
  set master [$inst getMaster]
  set x [expr {min(max($x, $x1 + 2.0), $x2 - 15.0 - [fence_microns [$master getWidth]])}]
  set y [expr {min(max($y, $y1 + 2.0), $y2 - 8.0 - [fence_microns [$master getHeight]])}]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
}

proc fence_seed {} {
  set block [ord::get_db_block]
  set core_x [fence_microns [[$block getCoreArea] xMin]]
  set core_y [fence_microns [[$block getCoreArea] yMin]]
  set column_pitch 12.0
  set row_pitch    7.56

  foreach {inst name} [fence_members] {
    lappend members($name) $inst
  }

  foreach fence [fence_boxes] {
    lassign $fence name x1 y1 x2 y2
    set west [expr {$name in {rx0 rx1}}]
    set north [expr {$name eq "spi"}]
    set rows [expr {int(($y2 - $y1 - 10.0) / $row_pitch)}]
    set columns [expr {int(($x2 - $x1 - 20.0) / $column_pitch)}]
    set inner {}
    set count 0
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $members($name)] {
      set point [fence_pad_point $inst]
      if {$point eq {} || $north} {
        lappend inner $inst
        continue
      }
      set x [expr {$west ? $x1 : $x2}]
      set y [expr {[lindex $point 1] + 4.0 * ($count % 3)}]
      fence_put $inst $x $y [list $x1 $y1 $x2 $y2]
      incr count
    }

    # Grid slots from the pad side: west strips fill eastward, east strips
    # westward, the SPI fence downward from the north edge.
    set slot 0
    foreach inst $inner {
      if {$north} {
        set column [expr {$slot % $columns}]
        set row [expr {$slot / $columns}]
        set x [expr {$x1 + 10.0 + $column * $column_pitch}]
        set y [expr {$y2 - 10.0 - $row * $row_pitch}]
      } else {
        set row [expr {$slot % $rows}]
        set column [expr {$slot / $rows + 1}]
        set x [expr {$west ? $x1 + $column * $column_pitch : $x2 - $column * $column_pitch}]
        set y [expr {$y1 + 5.0 + $row * $row_pitch}]
      }
      set x [expr {$core_x + round(($x - $core_x) / 0.48) * 0.48}]
      set y [expr {$core_y + round(($y - $core_y) / 3.78) * 3.78}]
      fence_put $inst $x $y [list $x1 $y1 $x2 $y2]
      incr slot
    }
    utl::info FLW 961 [format "fence %-4s %8.1f %8.1f %8.1f %8.1f  %4d at pads, %4d on the grid" \
      $name $x1 $y1 $x2 $y2 $count $slot]
  }
}

# -----------------------------------------------------------------------------
# Regions
# -----------------------------------------------------------------------------

# Seeded members are freed again and each joins the group of the fence that
# holds it.
proc fence_regions {} {
  set block [ord::get_db_block]
  set fences [fence_boxes]
  foreach fence $fences {
    lassign $fence name x1 y1 x2 y2
    set region [odb::dbRegion_create $block fence_$name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] \
      [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]
    set group($name) [odb::dbGroup_create $region fence_$name]
    set count($name) 0
    set area($name) 0.0
  }

  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isCore] || [$inst getPlacementStatus] ne "FIRM"} {
      continue
    }
    lassign [$inst getLocation] x y
    set x [fence_microns $x]
    set y [fence_microns $y]
    set home {}
    foreach fence $fences {
      lassign $fence name x1 y1 x2 y2
      if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
        set home $name
      }
    }
    if {$home eq {}} {
      utl::error FLW 963 "FIRM cell [$inst getName] lies in no fence."
    }
    $inst setPlacementStatus PLACED
    $group($home) addInst $inst
    incr count($home)
    set master [$inst getMaster]
    set area($home) [expr {$area($home) + [fence_microns [$master getWidth]] * [fence_microns [$master getHeight]]}]
  }

  foreach fence $fences {
    lassign $fence name x1 y1 x2 y2
    utl::info FLW 962 [format "fence %-4s %4d cells, %4.1f%% of its area" $name $count($name) \
      [expr {100.0 * $area($name) / (($x2 - $x1) * ($y2 - $y1))}]]
  }
}
