# ============================================================================
# Makefile : Petzite-FCE build, flow and check targets
# ============================================================================

SHELL      := /bin/bash
export TMPDIR ?= /tmp

BUILD      := build
SIGNOFF    := signoff

.PHONY: help model-test bench early ci clean

help:
	@echo "model-test   reference model unit checks"
	@echo "bench        signoff lock, design and bench at both levels"
	@echo "tile-place   tile flow through detailed placement"
	@echo "top-place    chip flow through detailed placement"
	@echo "early        signoff --early at both levels on the placed databases"
	@echo "ci           the continuous integration checks"

# ----------------------------------------------------------------------------
# Flow fragments
# ----------------------------------------------------------------------------

-include flow/tile/tile.mk
-include flow/top/top.mk

# ----------------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------------

model-test:
	python3 -m model.test_model

bench:
	$(SIGNOFF) run signoff/fce_tile.toml --only lock,design,bench --out $(BUILD)/signoff/bench_tile
	$(SIGNOFF) run signoff/fce_top.toml --only lock,design,bench --out $(BUILD)/signoff/bench_top

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci:
	bash scripts/ci_checks.sh

clean:
	rm -rf $(BUILD)/*
