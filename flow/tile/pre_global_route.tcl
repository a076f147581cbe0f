# =============================================================================
# pre_global_route.tcl : wall crossings buffered beside the bank band
# =============================================================================

# The clock nets across the wall were buffered after the tree. Signal nets
# are buffered here, once placement is final, and the drivers that now reach
# the band's east end are repaired.
source $::env(TILE_FLOW_DIR)/wall_crossings.tcl
set block [ord::get_db_block]
tile_buffer_wall_crossings {SIGNAL CLOCK}
estimate_parasitics -placement
repair_design_helper

# Repair after global routing stopped on tool faults (GRT-0232), so the
# last timing repair runs here, on placement estimates with the crossings
# in place. It only sizes, because buffering strung 20 rebuffer cells on
# one partial sum path (run T11).
repair_timing_helper -setup -skip_buffering
repair_timing_helper -hold

# Cells that share their name with a net (the early SRAM clock buffers) break
# the netlist's readers and the parasitics' names.
set renamed 0
foreach inst [$block getInsts] {
  if {[$block findNet [$inst getName]] ne "NULL"} {
    $inst rename "[$inst getName]_cell"
    incr renamed
  }
}
utl::info FLW 994 "Cells renamed apart from nets: $renamed."

global_connect
detailed_placement
check_placement
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Metal3 reserve
# -----------------------------------------------------------------------------

# The coefficient write bus and its request pins crowd Metal3 and Metal5 at
# the east edge, 24 gcells over with half of Metal3 held back for pin access.
# The repair buffers of the scaled estimates added a few more there (51
# gcells over, 38 of them on Metal5, in run T10), so the reserves above
# Metal2 are cut. Run T13, whose stronger output buffers stand by the same
# edge, ended 44 gcells over (38 on Metal5, 6 on Metal3), each by one track
# of 24, all in the strip from x = 864 to 885 um: Metal5 keeps no reserve
# and Metal3 0.30.
set_global_routing_layer_adjustment Metal3 0.30
set_global_routing_layer_adjustment Metal4 0.10
set_global_routing_layer_adjustment Metal5 0.0
