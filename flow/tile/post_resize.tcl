# =============================================================================
# post_resize.tcl : setup repair after global placement
# =============================================================================

estimate_parasitics -placement
repair_timing_helper -setup
report_worst_slack -max
report_tns
