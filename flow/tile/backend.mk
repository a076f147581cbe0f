# =============================================================================
# backend.mk : tile settings from the clock tree to GDS
# =============================================================================

# These stages read the placed database, so their settings live apart from
# the ones that shape synthesis, floorplan and placement.
include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/config.mk

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# Liberty's fanout limit of 8 binds the tree's leaves as well.
export CTS_CLUSTER_SIZE       = 8
export CTS_CLUSTER_DIAMETER   = 60
export CTS_BUF_DISTANCE       = 100
export SKIP_CTS_REPAIR_TIMING = 1
export TILE_LATE_MARGIN       = 0.15
export TILE_LATE_CAP          = 0.30
export PRE_CTS_TCL            = $(TILE_FLOW)/pre_cts.tcl
export POST_CTS_TCL           = $(TILE_FLOW)/post_cts.tcl
export SETUP_SLACK_MARGIN     = 0.20
export HOLD_SLACK_MARGIN      = 0.10

include $(TILE_FLOW)/route.mk
