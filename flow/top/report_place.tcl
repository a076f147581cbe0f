# =============================================================================
# report_place.tcl : floorplan figures measured on the database
# =============================================================================

proc top_microns {value} {
  return [ord::dbu_to_microns $value]
}

proc top_box {inst} {
  set box [$inst getBBox]
  return [list [top_microns [$box xMin]] [top_microns [$box yMin]] \
               [top_microns [$box xMax]] [top_microns [$box yMax]]]
}

# -----------------------------------------------------------------------------
# Figures
# -----------------------------------------------------------------------------

proc top_place_report {path} {
  set block [ord::get_db_block]
  set out [open $path w]

  # Timing at the slow corner
  puts $out "# Timing, slow corner, placement parasitics"
  estimate_parasitics -placement
  puts $out [format "%-28s %10.3f ns" "worst setup slack" [sta::worst_slack -max -corner slow]]
  puts $out [format "%-28s %10.3f ns" "total negative slack" [sta::total_negative_slack -max -corner slow]]

  # Cells and utilization
  set core [$block getCoreArea]
  set core_area [expr {[top_microns [$core dx]] * [top_microns [$core dy]]}]
  set tile_area 0.0
  set cell_area 0.0
  set cells 0
  set pads 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[top_microns [$master getWidth]] * [top_microns [$master getHeight]]}]
    if {[$master getName] eq "fce_tile"} {
      set tile_area [expr {$tile_area + $area}]
    } elseif {[$master isCore]} {
      if {[string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} {
        continue
      }
      set cell_area [expr {$cell_area + $area}]
      incr cells
    } elseif {[string match sg13g2_IOPad* [$master getName]]} {
      incr pads
    }
  }
  puts $out "\n# Cells"
  puts $out [format "%-28s %10d" "top cells" $cells]
  puts $out [format "%-28s %10.0f um2" "top cell area" $cell_area]
  puts $out [format "%-28s %10.0f um2" "tile area" $tile_area]
  puts $out [format "%-28s %10.0f um2" "core area" $core_area]
  puts $out [format "%-28s %10.1f %%" "utilization" [expr {100.0 * ($cell_area + $tile_area) / $core_area}]]

  # Tiles, channels and band
  puts $out "\n# Tiles"
  foreach name {u_tile0 u_tile1 u_tile2 u_tile3} {
    set inst [$block findInst $name]
    lassign [top_box $inst] x1 y1 x2 y2
    puts $out [format "%-8s %-5s %9.2f %9.2f %9.2f %9.2f" $name [$inst getOrient] $x1 $y1 $x2 $y2]
  }
  foreach {column south north} {west u_tile0 u_tile1 east u_tile2 u_tile3} {
    set gap [expr {[lindex [top_box [$block findInst $north]] 1] - [lindex [top_box [$block findInst $south]] 3]}]
    puts $out [format "%-28s %10.2f um" "$column channel" $gap]
  }
  set band [expr {[lindex [top_box [$block findInst u_tile2]] 0] - [lindex [top_box [$block findInst u_tile0]] 2]}]
  puts $out [format "%-28s %10.2f um" "central band" $band]
  set inside 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isCore]} {
      continue
    }
    lassign [top_box $inst] x1 y1 x2 y2
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if {$x2 > [top_microns [$box xMin]] && $x1 < [top_microns [$box xMax]]
          && $y2 > [top_microns [$box yMin]] && $y1 < [top_microns [$box yMax]]} {
        incr inside
      }
    }
  }
  puts $out [format "%-28s %10d" "cells in tile keep-outs" $inside]

  # Pad ring
  puts $out "\n# Pad ring"
  set die [$block getDieArea]
  set corners {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_Corner"} {
      lappend corners $inst
    }
  }
  set corner_size [top_microns [[[lindex $corners 0] getMaster] getWidth]]
  set ring_offset [expr {min([lindex [top_box [lindex $corners 0]] 0], [lindex [top_box [lindex $corners 0]] 1])}]
  set capacity 0
  set side_pads [dict create west 0 east 0 north 0 south 0]
  set pad_width 0
  foreach inst [$block getInsts] {
    if {![string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
      continue
    }
    set pad_width [top_microns [[$inst getMaster] getWidth]]
    lassign [top_box $inst] x1 y1 x2 y2
    set die_x2 [top_microns [$die xMax]]
    set die_y2 [top_microns [$die yMax]]
    if {$x2 <= $ring_offset + $corner_size + 1} {
      dict incr side_pads west
    } elseif {$x1 >= $die_x2 - $ring_offset - $corner_size - 1} {
      dict incr side_pads east
    } elseif {$y2 <= $ring_offset + $corner_size + 1} {
      dict incr side_pads south
    } else {
      dict incr side_pads north
    }
  }
  set span [expr {[top_microns [$die dx]] - 2 * ($ring_offset + $corner_size)}]
  set per_side [expr {int(floor($span / $pad_width))}]
  dict for {side count} $side_pads {
    puts $out [format "%-28s %4d of %4d" "$side pads" $count $per_side]
  }
  set total [tcl::mathop::+ {*}[dict values $side_pads]]
  puts $out [format "%-28s %4d of %4d" "all pads" $total [expr {4 * $per_side}]]
  close $out

  set in [open $path]
  puts [read $in]
  close $in
}

# -----------------------------------------------------------------------------
# Shapes for the picture
# -----------------------------------------------------------------------------

# One line a shape: kind, group, x1 y1 x2 y2 in microns. Cells are grouped
# by the top-level instance that they came from.
proc top_place_shapes {path} {
  set block [ord::get_db_block]
  set out [open $path w]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  puts $out "die - [top_microns [$die xMin]] [top_microns [$die yMin]] [top_microns [$die xMax]] [top_microns [$die yMax]]"
  puts $out "core - [top_microns [$core xMin]] [top_microns [$core yMin]] [top_microns [$core xMax]] [top_microns [$core yMax]]"
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    puts $out "keepout - [top_microns [$box xMin]] [top_microns [$box yMin]] [top_microns [$box xMax]] [top_microns [$box yMax]]"
  }
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      puts $out "fence [$region getName] [top_microns [$box xMin]] [top_microns [$box yMin]] [top_microns [$box xMax]] [top_microns [$box yMax]]"
    }
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {$name eq "fce_tile"} {
      set kind tile
      set group [$inst getName]
    } elseif {[string match sg13g2_IOPad* $name]} {
      set kind pad
      set group [expr {[$master getType] eq "PAD_POWER" ? "supply" : "signal"}]
    } elseif {[$master isCore]} {
      set kind cell
      set group [lindex [split [$inst getName] .] 0]
    } else {
      continue
    }
    puts $out "$kind $group [top_box $inst]"
  }
  close $out
}
