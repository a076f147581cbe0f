# ============================================================================
# Makefile : Petzite-FCE build, flow and check targets
# ============================================================================

SHELL      := /bin/bash
export TMPDIR ?= /tmp

BUILD      := build
SIGNOFF    := signoff

.PHONY: help model-test bench early xcheck long-runs ci signoff clean

help:
	@echo "model-test   reference model unit checks"
	@echo "bench        signoff lock, design and bench at both levels"
	@echo "tile-place   tile flow through detailed placement"
	@echo "top-place    chip flow through detailed placement"
	@echo "tile-abstract tile LEF and Liberty views, one corner a session"
	@echo "early        signoff --early at both levels on the placed databases"
	@echo "xcheck       four-state reset check of the chip RTL"
	@echo "long-runs    testbench runs too long for CI (k saturation)"
	@echo "targets      specification targets outside signoff, on the final databases"
	@echo "ci           the continuous integration checks"
	@echo "signoff      both levels to GDS, the signoff command and the own checks"
	@echo "handoff      GDS, netlists, parasitics, SDC and abstracts for the package team"
	@echo "lane-timing  lane, SPI and scan timing at the pins, both corners"

# ----------------------------------------------------------------------------
# Flow fragments
# ----------------------------------------------------------------------------

-include flow/tile/tile.mk
-include flow/top/top.mk
-include scripts/targets/targets.mk
-include scripts/handoff/handoff.mk
-include scripts/lane_timing/lane_timing.mk

# ----------------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------------

model-test:
	python3 -m model.test_model

bench:
	$(SIGNOFF) run signoff/fce_tile.toml --only lock,design,bench --out $(BUILD)/signoff/bench_tile
	$(SIGNOFF) run signoff/fce_top.toml --only lock,design,bench --out $(BUILD)/signoff/bench_top

xcheck:
	scripts/xcheck/xcheck.sh

long-runs:
	tb/long_runs.sh --out $(BUILD)/long_runs

# ----------------------------------------------------------------------------
# Early constraint checks on the placed databases
# ----------------------------------------------------------------------------

early:
	$(SIGNOFF) run signoff/fce_tile.toml --early $(BUILD)/tile/results/ihp-sg13g2/fce_tile/base/3_place.odb --out $(BUILD)/signoff/early_tile
	$(SIGNOFF) run signoff/fce_top.toml --early $(BUILD)/top/results/ihp-sg13g2/fce_top/base/3_place.odb --out $(BUILD)/signoff/early_top

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci:
	bash scripts/ci_checks.sh

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Both levels from the checkout to GDS, the tile's views from its final
# database one corner a session, then the signoff command at both levels and
# the project's own checks. The tile's sign-off runs beside the chip flow,
# its output in build/signoff/fce_tile.log, and is shown when both end.
# Every step runs after a failure, the figures go to runs/signoff.csv, and
# the target fails if any step did.
signoff:
	@failed=0; \
	$(MAKE) tile-final || failed=1; \
	TILE_ABSTRACT_SOURCE=6_final $(MAKE) tile-abstract || failed=1; \
	mkdir -p $(BUILD)/signoff; \
	$(SIGNOFF) run signoff/fce_tile.toml --record --out $(BUILD)/signoff/fce_tile \
	    > $(BUILD)/signoff/fce_tile.log 2>&1 & tile_signoff=$$!; \
	$(MAKE) top-final || failed=1; \
	wait $$tile_signoff || failed=1; \
	cat $(BUILD)/signoff/fce_tile.log; \
	$(SIGNOFF) run signoff/fce_top.toml --record --out $(BUILD)/signoff/fce_top || failed=1; \
	$(MAKE) targets || failed=1; \
	scripts/scan_flush/scan_flush.sh --top fce_tile --chains 2 --hold scan_en=1 --hold test_mode=1 --hold rst_n=1 \
	    --out $(BUILD)/checks/scan_flush_tile $(BUILD)/tile/results/ihp-sg13g2/fce_tile/base/6_final.v || failed=1; \
	scripts/scan_flush/scan_flush.sh --top fce_top --chains 12 --hold scan_en=1 --hold test_mode=1 --hold rst_n=1 --hold spi_cs_n=0 \
	    --out $(BUILD)/checks/scan_flush_top $(BUILD)/top/results/ihp-sg13g2/fce_top/base/6_final.v \
	    $(BUILD)/tile/results/ihp-sg13g2/fce_tile/base/6_final.v || failed=1; \
	scripts/xcheck/xcheck.sh --out $(BUILD)/checks/xcheck || failed=1; \
	tb/long_runs.sh --out $(BUILD)/checks/long_runs || failed=1; \
	exit $$failed

clean:
	rm -rf $(BUILD)/*
