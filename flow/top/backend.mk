# =============================================================================
# backend.mk : chip settings from the clock tree to GDS
# =============================================================================

# These stages read the placed database, so their settings live apart from
# the ones that shape synthesis, floorplan and placement.
include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/config.mk

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# The core_clk trunk and its H are placed by hand. The tree builder gets only
# the register branches and the lane clocks through -clk_nets, which
# pre_cts.tcl adds to CTS_ARGS, so the flags below stand in for
# CTS_CLUSTER_SIZE and CTS_BUF_DISTANCE. Liberty's fanout limit of 8 binds
# the leaves.
export TOP_CTS_FLAGS          = -sink_clustering_enable -sink_clustering_size 8 \
                                -sink_clustering_max_diameter 60 \
                                -distance_between_buffers 200 \
                                -repair_clock_nets -apply_ndr none
export TOP_TRUNK_STEP         = 300
# A register subtree whose registers all come this much (ns, slow) after
# the target moves to an earlier tap (post_cts.tcl).
export TOP_LATE_MARGIN        = 0.15
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_SNAPSHOTS          = 1
export PRE_CTS_TCL            = $(TOP_FLOW)/pre_cts.tcl
export POST_CTS_TCL           = $(TOP_FLOW)/post_cts.tcl
export TOP_CLOCK_REPORT       = $(TOP_FLOW)/clock_report.tcl
export SETUP_SLACK_MARGIN     = 0.20
# Chip run C7 ended its repair at global route with hold met by 0.100 ns,
# and sign-off read -0.031 ns at fast on the extracted layout (run S7), on
# scan paths between register branches: the margin covers that 0.131 ns.
export HOLD_SLACK_MARGIN      = 0.20

# Clock insertion inside the tile, from its pin to its registers, in ns at
# the slow and the fast corner, or auto to take it from the views. The top's
# own core_clk registers are delayed by the slow figure more than the tile
# pins. A view of the placed tile has no tree, so its figure means nothing.
TOP_TILE_INSERTION ?= auto
export TOP_TILE_INSERTION
export TOP_TILE_SLOW_LIB
export TOP_TILE_FAST_LIB

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/pre_global_route.tcl


# -----------------------------------------------------------------------------
# Detailed route and finish
# -----------------------------------------------------------------------------

export FILL_CELLS          = sg13g2_fill_1 sg13g2_fill_2
export SKIP_REPORT_METRICS = 1
