# =============================================================================
# scan_stitch.tcl : two tile chains by location
# =============================================================================

source $::env(TILE_COMMON_FLOW)/checks.tcl
source $::env(TILE_COMMON_FLOW)/scan_chains.tcl

# Chain 0 takes the southern half, lane 0, and chain 1 the northern half.
scan_stitch 2 40.0 {scan_in[%d]} {scan_out[%d]}
check_constrained
