# =============================================================================
# tiles.tcl : four convolver tiles around the central band
# =============================================================================

source $::env(TOP_GEOMETRY_TCL)

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

# Tile pins lie on the east edge in R0. MX keeps them east, MY and R180 turn
# them west, so every interface edge faces the band.
foreach entry $::top_geometry(tiles) {
  lassign $entry name orient x y
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne "fce_tile"} {
    utl::error FLW 950 "No tile instance $name."
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  $inst setPlacementStatus LOCKED
  set box [$inst getBBox]
  puts [format "%-8s %-5s %9.3f %9.3f %9.3f %9.3f" $name $orient \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

set tile_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fce_tile"} {
    incr tile_count
  }
}
if {$tile_count != [llength $::top_geometry(tiles)]} {
  utl::error FLW 951 "$tile_count tiles in the design, [llength $::top_geometry(tiles)] placed."
}
