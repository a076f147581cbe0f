# =============================================================================
# pre_floorplan.tcl : protect hand-placed buffers from buffer removal
# =============================================================================

# The wrappers' cells are all named u_cell. The flow strips every buffer at
# the floorplan and again before timing-driven placement, which would take
# the tx_fwd root and the delay that matches the tx_ref pad's edge offset
# with them. Clock gates stay free, so that their inputs can be buffered.
set kept 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match *u_cell [$inst getName]]
      && ([string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master])} {
    $inst setDoNotTouch 1
    incr kept
  }
}
utl::info FLW 940 "Kept $kept wrapper buffers and delay cells."
