# =============================================================================
# post_resize.tcl : setup repair on placement parasitics
# =============================================================================

estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN) \
  -repair_tns 100
report_worst_slack -max -digits 3
report_tns -digits 3
