# =============================================================================
# post_pdn.tcl : macro legality and supply checks
# =============================================================================

source $::env(TILE_COMMON_FLOW)/checks.tcl

check_macros
check_supplies {VDD VSS} floorplan
