# =============================================================================
# pins.tcl : tile ports on the east edge at mid height
# =============================================================================

source $::env(TILE_GEOMETRY_TCL)

set block [ord::get_db_block]
set die   [$block getDieArea]
set east  [ord::dbu_to_microns [$die xMax]]
set middle [expr {[ord::dbu_to_microns [expr {[$die yMin] + [$die yMax]}]] / 2.0}]

# The clock enters at the middle of the edge, where the top's tree ends.
set clock_y [expr {round($middle / 0.42) * 0.42}]
place_pin -pin_name core_clk -layer Metal3 -location [list $east $clock_y] \
  -pin_size {0.6 0.3} -force_to_die_boundary

# Every other port in a band around it
set others {}
foreach term [$block getBTerms] {
  set type [$term getSigType]
  if {$type eq "POWER" || $type eq "GROUND" || [$term getName] eq "core_clk"} {
    continue
  }
  lappend others [$term getName]
}
set low  [expr {$middle - $::tile_geometry(pin_span) / 2.0}]
set high [expr {$middle + $::tile_geometry(pin_span) / 2.0}]
set_io_pin_constraint -pin_names $others -region right:$low-$high
