# =============================================================================
# post_detail_place.tcl : placed chip figures and picture
# =============================================================================

source $::env(TOP_REPORT_PLACE)
top_place_report $::env(REPORTS_DIR)/top_place.rpt
top_place_shapes $::env(OBJECTS_DIR)/top_place_shapes.txt
exec $::env(PYTHON_EXE) $::env(TOP_PICTURE) $::env(OBJECTS_DIR)/top_place_shapes.txt \
  $::env(REPORTS_DIR)/fce_top_placed.png
