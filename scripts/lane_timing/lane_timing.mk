# =============================================================================
# lane_timing.mk : pin timing and pad tables for the integration notes
# =============================================================================

LANE_ROOT          := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
LANE_OUT           ?= $(LANE_ROOT)/build/checks/lane_timing
LANE_TOP_WORK      ?= $(or $(TOP_WORK),$(LANE_ROOT)/build/top)
LANE_TILE_WORK     ?= $(or $(TILE_WORK),$(LANE_ROOT)/build/tile)
LANE_TOP_RESULTS   := $(LANE_TOP_WORK)/results/ihp-sg13g2/fce_top/base
LANE_TILE_RESULTS  := $(LANE_TILE_WORK)/results/ihp-sg13g2/fce_tile/base
LANE_TOP_SIGNOFF   ?= $(LANE_ROOT)/build/signoff/fce_top
LANE_TILE_SIGNOFF  ?= $(LANE_ROOT)/build/signoff/fce_tile
LANE_PYTHON        ?= python3
LANE_THREADS       ?= 2

# Run names for the table headings, as in runs/runs.rst
LANE_TOP_RUN        ?= unrecorded
LANE_TOP_COMMIT     ?= unrecorded
LANE_TILE_RUN       ?= unrecorded
LANE_TILE_COMMIT    ?= unrecorded
LANE_TOP_SIGNOFF_RUN  ?= unrecorded
LANE_TILE_SIGNOFF_RUN ?= unrecorded

# Table numbers where the tables stand in doc/integration.rst
LANE_PAD_TABLE    ?= 1
LANE_FIRST_TABLE  ?= 6

.PHONY: lane-timing lane-timing-selftest

# -----------------------------------------------------------------------------
# Tables
# -----------------------------------------------------------------------------

# Both steps run even after a failure, and the target fails if either did
lane-timing:
	@mkdir -p $(LANE_OUT)
	@cd $(LANE_ROOT) && failed=0; \
	$(LANE_PYTHON) scripts/lane_timing/lane_timing.py --threads $(LANE_THREADS) \
	    --top $(LANE_TOP_RESULTS)/6_final.v --tile $(LANE_TILE_RESULTS)/6_final.v \
	    --top-parasitics $(LANE_TOP_SIGNOFF)/parasitics --tile-parasitics $(LANE_TILE_SIGNOFF)/parasitics \
	    --top-run $(LANE_TOP_RUN) --top-commit $(LANE_TOP_COMMIT) \
	    --tile-run $(LANE_TILE_RUN) --tile-commit $(LANE_TILE_COMMIT) \
	    --top-signoff $(LANE_TOP_SIGNOFF_RUN) --tile-signoff $(LANE_TILE_SIGNOFF_RUN) \
	    --first-table $(LANE_FIRST_TABLE) --out $(LANE_OUT) \
	    > $(LANE_OUT)/lane_timing.log 2>&1 || failed=1; \
	tail -n 1 $(LANE_OUT)/lane_timing.log; \
	openroad -python -no_splash -exit scripts/lane_timing/pads.py $(LANE_TOP_RESULTS)/6_final.odb \
	    --source "chip run $(LANE_TOP_RUN) ($(LANE_TOP_COMMIT))" --table $(LANE_PAD_TABLE) \
	    --rst $(LANE_OUT)/pads.rst > $(LANE_OUT)/pads.log 2>&1 || failed=1; \
	tail -n 1 $(LANE_OUT)/pads.log; \
	exit $$failed

# -----------------------------------------------------------------------------
# Self-test
# -----------------------------------------------------------------------------

lane-timing-selftest:
	@cd $(LANE_ROOT) && bash scripts/lane_timing/selftest.sh
