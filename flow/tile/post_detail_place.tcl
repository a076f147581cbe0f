# =============================================================================
# post_detail_place.tcl : placed tile checks
# =============================================================================

source $::env(TILE_COMMON_FLOW)/checks.tcl

# Buffers from placement repair join the supplies here
global_connect

check_macros
check_constrained
check_supplies {VDD VSS}
