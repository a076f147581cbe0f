# =============================================================================
# post_floorplan.tcl : constraint checks and scan flops
# =============================================================================

source $::env(TILE_COMMON_FLOW)/checks.tcl
source $::env(TILE_COMMON_FLOW)/scan_swap.tcl

# Constraints against the synthesized netlist
check_sdc_matches $::env(TILE_SDC)
check_constrained

# Scan twins
scan_swap $::env(TILE_SCAN_ENABLE)

# The mode SDC holds scan_en and test_mode by case analysis. The flow frees
# them, so that the scan enable tree is buffered and shift paths get hold
# repair, and the SDC written here carries that to the later stages.
unset_case_analysis [get_ports $::env(TILE_SCAN_ENABLE)]
unset_case_analysis [get_ports test_mode]
