# =============================================================================
# keep_outs.tcl : tile columns and their channels closed to placement
# =============================================================================

# Runs after the macro placer, which counts hard blockages against the room
# for cells and stops on them.
source $::env(TOP_GEOMETRY_TCL)

set block [ord::get_db_block]

# One hard blockage per column covers both tiles and the plain channel
# between them. The interface edge keeps a narrow halo, so the registers
# that face the tile pins stay close to them.
proc column_box {names} {
  set block [ord::get_db_block]
  set x1 {}
  foreach name $names {
    set box [[$block findInst $name] getBBox]
    lappend x1 [$box xMin]
    lappend y1 [$box yMin]
    lappend x2 [$box xMax]
    lappend y2 [$box yMax]
  }
  return [list [ord::dbu_to_microns [tcl::mathfunc::min {*}$x1]] \
               [ord::dbu_to_microns [tcl::mathfunc::min {*}$y1]] \
               [ord::dbu_to_microns [tcl::mathfunc::max {*}$x2]] \
               [ord::dbu_to_microns [tcl::mathfunc::max {*}$y2]]]
}

set inner $::top_geometry(inner_halo)
set outer $::top_geometry(outer_halo)
foreach {column names} {west {u_tile0 u_tile1} east {u_tile2 u_tile3}} {
  lassign [column_box $names] x1 y1 x2 y2
  if {$column eq "west"} {
    set x1 [expr {$x1 - $outer}]
    set x2 [expr {$x2 + $inner}]
  } else {
    set x1 [expr {$x1 - $inner}]
    set x2 [expr {$x2 + $outer}]
  }
  set y1 [expr {$y1 - $outer}]
  set y2 [expr {$y2 + $outer}]
  odb::dbBlockage_create $block [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] \
    [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]
  puts [format "keep-out %-5s %9.3f %9.3f %9.3f %9.3f" $column $x1 $y1 $x2 $y2]
}
