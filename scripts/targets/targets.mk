# =============================================================================
# targets.mk : specification targets outside signoff
# =============================================================================

TARGETS_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TARGETS_OUT     ?= $(TARGETS_ROOT)/build/targets
TARGETS_TILE    ?= $(TARGETS_ROOT)/build/tile/results/ihp-sg13g2/fce_tile/base
TARGETS_TOP     ?= $(TARGETS_ROOT)/build/top/results/ihp-sg13g2/fce_top/base
TARGETS_TILE_WORK = $(abspath $(TARGETS_TILE)/../../../..)
TARGETS_TOP_WORK  = $(abspath $(TARGETS_TOP)/../../../..)
TARGETS_PYTHON  ?= python3
TARGETS_THREADS ?= 2
TARGETS_STAGE   ?= 4_cts

# The chip's sign-off configuration and its folder for the IR step
TARGETS_TOP_CONFIG ?= signoff/fce_top.toml
TARGETS_TOP_VARS   ?= -D top_work=$(TARGETS_TOP_WORK)

# Sign-off runs whose parasitics flat timing reads, and the corner names of
# each level's configuration. Sign-off extracts maximum RC at slow and
# minimum RC at fast and writes OUT/parasitics/CORNER.spef, so each flat
# session reads the files of its own corner. A corner name that cannot be
# found gives a path that does not exist, which stops the run.
TARGETS_TOP_SIGNOFF  ?= $(TARGETS_ROOT)/build/signoff/fce_top
TARGETS_TILE_SIGNOFF ?= $(TARGETS_ROOT)/build/signoff/fce_tile
TARGETS_TILE_CONFIG  ?= signoff/fce_tile.toml
signoff_corner = $(shell sed -n 's/^name *= *"\($(1)_[^"]*\)".*/\1/p' $(TARGETS_ROOT)/$(2))
TARGETS_SPEF = \
    --top-spef slow=$(TARGETS_TOP_SIGNOFF)/parasitics/$(call signoff_corner,slow,$(TARGETS_TOP_CONFIG)).spef \
    --top-spef fast=$(TARGETS_TOP_SIGNOFF)/parasitics/$(call signoff_corner,fast,$(TARGETS_TOP_CONFIG)).spef \
    --tile-spef slow=$(TARGETS_TILE_SIGNOFF)/parasitics/$(call signoff_corner,slow,$(TARGETS_TILE_CONFIG)).spef \
    --tile-spef fast=$(TARGETS_TILE_SIGNOFF)/parasitics/$(call signoff_corner,fast,$(TARGETS_TILE_CONFIG)).spef

FLAT_TIMING := $(TARGETS_PYTHON) $(TARGETS_ROOT)/scripts/flat_timing/flat_timing.py
TARGETS_PY  := $(TARGETS_PYTHON) $(TARGETS_ROOT)/scripts/targets/targets.py

.PHONY: targets targets-stage targets-selftest

# -----------------------------------------------------------------------------
# Final databases
# -----------------------------------------------------------------------------

# Flat timing reads the sign-off parasitics of both levels, so it runs after
# both sign-off runs of the same databases. Every check runs even after a
# failure, and the target fails if any did.
# signoff judges each level's own drop against its share, so its verdict is
# left to its report and only the sum of both levels is judged here. The old
# report is removed first, because a run that cannot start leaves it behind.
targets:
	@mkdir -p $(TARGETS_OUT)
	@cd $(TARGETS_ROOT) && failed=0; \
	$(FLAT_TIMING) --modes func,shift --threads $(TARGETS_THREADS) \
	    --top $(TARGETS_TOP)/6_final.v --tile $(TARGETS_TILE)/6_final.v \
	    $(TARGETS_SPEF) --out $(TARGETS_OUT)/flat_timing || failed=1; \
	$(TARGETS_PY) --out $(TARGETS_OUT) utilization \
	    --tile $(TARGETS_TILE)/6_final.odb --top $(TARGETS_TOP)/6_final.odb || failed=1; \
	$(TARGETS_PY) --out $(TARGETS_OUT) channels --top $(TARGETS_TOP)/6_final.odb || failed=1; \
	rm -rf $(TARGETS_OUT)/ir_tile $(TARGETS_OUT)/ir_top; \
	signoff run $(TARGETS_TILE_CONFIG) -D tile_work=$(TARGETS_TILE_WORK) --only ir \
	    --out $(TARGETS_OUT)/ir_tile > $(TARGETS_OUT)/ir_tile.log 2>&1; \
	signoff run $(TARGETS_TOP_CONFIG) -D tile_work=$(TARGETS_TILE_WORK) $(TARGETS_TOP_VARS) \
	    --only ir --out $(TARGETS_OUT)/ir_top > $(TARGETS_OUT)/ir_top.log 2>&1; \
	$(TARGETS_PY) --out $(TARGETS_OUT) ir --tile-report $(TARGETS_OUT)/ir_tile/report.json \
	    --top-report $(TARGETS_OUT)/ir_top/report.json || failed=1; \
	exit $$failed

# -----------------------------------------------------------------------------
# Unrouted databases
# -----------------------------------------------------------------------------

# The same figures on an earlier stage of both levels (TARGETS_STAGE=3_place
# or 4_cts), with parasitics estimated from placement. The estimate has no
# corner, so its one file serves both. Clock figures before the tree mean
# nothing.
targets-stage:
	@mkdir -p $(TARGETS_OUT)/$(TARGETS_STAGE)
	@cd $(TARGETS_ROOT) && failed=0; \
	TARGETS_DB=$(TARGETS_TILE)/$(TARGETS_STAGE).odb TARGETS_OUT=$(TARGETS_OUT)/$(TARGETS_STAGE)/fce_tile \
	    openroad -exit -no_splash -threads 1 scripts/targets/estimate.tcl \
	    > $(TARGETS_OUT)/$(TARGETS_STAGE)/estimate_tile.log 2>&1 || failed=1; \
	TARGETS_DB=$(TARGETS_TOP)/$(TARGETS_STAGE).odb TARGETS_OUT=$(TARGETS_OUT)/$(TARGETS_STAGE)/fce_top \
	    openroad -exit -no_splash -threads 1 scripts/targets/estimate.tcl \
	    > $(TARGETS_OUT)/$(TARGETS_STAGE)/estimate_top.log 2>&1 || failed=1; \
	$(FLAT_TIMING) --modes func,shift --threads $(TARGETS_THREADS) \
	    --top $(TARGETS_OUT)/$(TARGETS_STAGE)/fce_top.v --tile $(TARGETS_OUT)/$(TARGETS_STAGE)/fce_tile.v \
	    --estimated $(foreach corner,slow fast,\
	        --top-spef $(corner)=$(TARGETS_OUT)/$(TARGETS_STAGE)/fce_top.spef \
	        --tile-spef $(corner)=$(TARGETS_OUT)/$(TARGETS_STAGE)/fce_tile.spef) \
	    --out $(TARGETS_OUT)/$(TARGETS_STAGE)/flat_timing || failed=1; \
	$(TARGETS_PY) --out $(TARGETS_OUT)/$(TARGETS_STAGE) utilization \
	    --tile $(TARGETS_TILE)/$(TARGETS_STAGE).odb --top $(TARGETS_TOP)/$(TARGETS_STAGE).odb || failed=1; \
	$(TARGETS_PY) --out $(TARGETS_OUT)/$(TARGETS_STAGE) channels \
	    --top $(TARGETS_TOP)/$(TARGETS_STAGE).odb || failed=1; \
	exit $$failed

# -----------------------------------------------------------------------------
# Self-tests
# -----------------------------------------------------------------------------

targets-selftest:
	@cd $(TARGETS_ROOT) && failed=0; \
	bash scripts/flat_timing/selftest.sh || failed=1; \
	bash scripts/targets/selftest.sh || failed=1; \
	exit $$failed
