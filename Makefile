# ============================================================================
# Makefile : Petzite-FCE build, flow and check targets
# ============================================================================

SHELL      := /bin/bash
export TMPDIR ?= /tmp

BUILD      := build
SIGNOFF    := signoff
CHECKS     := $(BUILD)/checks

.PHONY: help model-test bench early xcheck long-runs ci signoff signoff-steps \
        tile-views scan-flush-tile scan-flush-top seam-drc clean

help:
	@echo "model-test   reference model unit checks"
	@echo "bench        signoff lock, design and bench at both levels"
	@echo "tile-place   tile flow through detailed placement"
	@echo "top-place    chip flow through detailed placement"
	@echo "tile-abstract tile LEF and Liberty views, one corner a session"
	@echo "tile-views   the same views of the final tile, the three corners side by side"
	@echo "early        signoff --early at both levels on the placed databases"
	@echo "xcheck       four-state reset check of the chip RTL"
	@echo "long-runs    testbench runs too long for CI (k saturation)"
	@echo "targets      specification targets outside signoff, on the final databases and sign-off parasitics"
	@echo "seam-drc     the kit's main and extra rule decks on windows along the tiles' edges in the chip GDS"
	@echo "ci           the continuous integration checks"
	@echo "signoff      both levels to GDS, the signoff command and the own checks"
	@echo "handoff      GDS, netlists, parasitics, SDC and abstracts for the package team"
	@echo "lane-timing  lane, SPI and scan timing at the pins, pads and power"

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
# Own checks of the final netlists
# ----------------------------------------------------------------------------

FINAL_TILE := $(BUILD)/tile/results/ihp-sg13g2/fce_tile/base
FINAL_TOP  := $(BUILD)/top/results/ihp-sg13g2/fce_top/base
SCAN_HOLDS := --hold scan_en=1 --hold test_mode=1 --hold rst_n=1

scan-flush-tile:
	scripts/scan_flush/scan_flush.sh --top fce_tile --chains 2 $(SCAN_HOLDS) \
	    --out $(CHECKS)/scan_flush_tile $(FINAL_TILE)/6_final.v

scan-flush-top:
	scripts/scan_flush/scan_flush.sh --top fce_top --chains 12 $(SCAN_HOLDS) --hold spi_cs_n=0 \
	    --out $(CHECKS)/scan_flush_top $(FINAL_TOP)/6_final.v $(FINAL_TILE)/6_final.v

# The chip's sign-off holds each tile as a black box without its fill and
# leaves the kit's extra rules out, so the kit's decks run here on windows
# cut along every edge of every tile (README, section Main). The windows
# reach into the SRAM macros at the tiles' edges, and the kit's SRAM
# macros are checked alone too, since the 64x64 one breaks
# metal1_pin_Offgrid on its own; those markers are listed, not counted.
SEAM_DRC_JOBS ?= 3

seam-drc:
	$(PYTHON_EXE) scripts/clip_drc/clip_drc.py --gds $(FINAL_TOP)/6_finished.gds --top fce_top \
	    --seams fce_tile --reference RM_IHPSG13_1P_64x64_c2_bm_bist \
	    --reference RM_IHPSG13_2P_256x32_c2_bm_bist --jobs $(SEAM_DRC_JOBS) --out $(CHECKS)/seam_drc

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
# Tile views side by side
# ----------------------------------------------------------------------------

# tile-abstract's three sessions on the final tile, started together on the
# tile flow's cores after the one view SDC that they all read is written
tile-views:
	mkdir -p $(TILE_ABSTRACT_DIR)
	sed '/^[[:space:]]*set_driving_cell/d' $(or $(TILE_SDC),$(TILE_ROOT)/constraints/fce_tile.sdc) > $(TILE_VIEW_SDC)
	! grep -q set_driving_cell $(TILE_VIEW_SDC)
	@failed=0; corners=($(TILE_VIEW_CORNERS)); sessions=(); \
	logs=$(TILE_WORK)/logs/ihp-sg13g2/fce_tile/base; mkdir -p $$logs; \
	for corner in "$${corners[@]}"; do \
	    TILE_ABSTRACT_SOURCE=6_final $(TILE_ORFS) run RUN_SCRIPT=$(TILE_ROOT)/flow/tile/abstract.tcl \
	        RUN_LOG_NAME_STEM=7_tile_abstract_$$corner CORNERS=$$corner TILE_VIEW_SDC=$(TILE_VIEW_SDC) \
	        TILE_ABSTRACT_DIR=$(TILE_ABSTRACT_DIR) > $$logs/7_tile_views_$$corner.log 2>&1 & sessions+=($$!); \
	done; \
	for index in "$${!corners[@]}"; do \
	    wait $${sessions[$$index]} && continue; \
	    echo "tile-views: the $${corners[$$index]} session failed, see $$logs/7_tile_views_$${corners[$$index]}.log"; \
	    failed=1; \
	done; \
	exit $$failed
	test -s $(TILE_ABSTRACT_DIR)/fce_tile.lef
	$(foreach corner,$(TILE_VIEW_CORNERS),test -s $(TILE_ABSTRACT_DIR)/fce_tile_$(corner).lib &&) true

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Sub-makes are called through STEP_MAKE rather than $(MAKE), so that
# make -n prints these recipes and runs none of their commands.
STEP_MAKE := $(MAKE) --no-print-directory

# Own checks beside the flows run on the one core that neither flow holds,
# and those beside the chip's sign-off on three of the chip flow's cores.
CHECK_CPUS         ?= 6
SIGNOFF_CHECK_CPUS ?= 12-14

# Runs the target $(2) under GNU time into $(1), with the summed resident
# memory of its processes and the machine's used memory sampled every
# 10 s. GNU time's own maximum is that of the largest single process.
define measured
	@mkdir -p $(dir $(1)); \
	/usr/bin/time -v -o $(1).partial $(STEP_MAKE) $(2) & run=$$!; \
	tree=0; machine=0; \
	while kill -0 $$run 2>/dev/null; do \
	    sum=$$(ps -e -o pid=,ppid=,rss= | awk -v root=$$run '{ parent[$$1] = $$2; rss[$$1] = $$3 } \
	        END { for (pid in parent) { up = pid; while ((up in parent) && up != root) up = parent[up]; \
	              if (up == root) total += rss[pid] } print total + 0 }'); \
	    used=$$(awk '/^MemTotal:/ { total = $$2 } /^MemAvailable:/ { free = $$2 } END { print total - free }' /proc/meminfo); \
	    (( sum > tree )) && tree=$$sum; (( used > machine )) && machine=$$used; \
	    sleep 10; \
	done; \
	wait $$run; status=$$?; \
	{ cat $(1).partial; \
	  echo "Peak summed resident memory of the run's processes (kbytes, 10 s samples): $$tree"; \
	  echo "Peak used memory of the machine (kbytes, 10 s samples): $$machine"; } > $(1); \
	rm -f $(1).partial; \
	grep -E 'Elapsed|Maximum resident|^Peak' $(1); \
	exit $$status
endef

# Waits for the side step $(1) and shows its log $(2)
define side-step
	wait $(1) || failed=1; echo "== $(2)"; cat $(2);
endef

# Both levels from the checkout, the signoff command on each and the
# project's own checks. Side by side:
#   the RTL's reset check and long run beside the tile flow,
#   the tile's scan flush beside its views and the chip flow,
#   the tile's sign-off beside the chip flow,
#   the chip's scan flush and seam check beside its sign-off.
# The chip's sign-off waits for the tile's, whose run its levels check
# reads, so no two sign-off runs of a whole level overlap. The chip's
# targets follow its sign-off, because flat timing reads the parasitics
# that both sign-off runs write for each corner. Every step runs
# after a failure, the figures go to runs/signoff.csv, and the target fails
# if any step did. Time and memory go to build/signoff/time.txt.
signoff:
	$(call measured,$(BUILD)/signoff/time.txt,signoff-steps)

signoff-steps:
	@mkdir -p $(BUILD)/signoff; failed=0; \
	( side=0; \
	  taskset -c $(CHECK_CPUS) scripts/xcheck/xcheck.sh --out $(CHECKS)/xcheck || side=1; \
	  taskset -c $(CHECK_CPUS) tb/long_runs.sh --out $(CHECKS)/long_runs || side=1; \
	  exit $$side ) > $(BUILD)/signoff/rtl.log 2>&1 & rtl=$$!; \
	$(STEP_MAKE) tile-final || failed=1; \
	taskset -c $(CHECK_CPUS) $(STEP_MAKE) scan-flush-tile > $(BUILD)/signoff/scan_flush_tile.log 2>&1 & tile_flush=$$!; \
	$(STEP_MAKE) tile-views || failed=1; \
	$(SIGNOFF) run signoff/fce_tile.toml --record --out $(BUILD)/signoff/fce_tile \
	    > $(BUILD)/signoff/fce_tile.log 2>&1 & tile_signoff=$$!; \
	$(STEP_MAKE) top-final || failed=1; \
	$(call side-step,$$tile_signoff,$(BUILD)/signoff/fce_tile.log) \
	( side=0; \
	  taskset -c $(SIGNOFF_CHECK_CPUS) $(STEP_MAKE) scan-flush-top || side=1; \
	  taskset -c $(SIGNOFF_CHECK_CPUS) $(STEP_MAKE) seam-drc || side=1; \
	  exit $$side ) > $(BUILD)/signoff/top_checks.log 2>&1 & top_flush=$$!; \
	$(SIGNOFF) run signoff/fce_top.toml --record --out $(BUILD)/signoff/fce_top || failed=1; \
	taskset -c $(SIGNOFF_CHECK_CPUS) $(STEP_MAKE) targets > $(BUILD)/signoff/targets.log 2>&1 || failed=1; \
	echo "== $(BUILD)/signoff/targets.log"; cat $(BUILD)/signoff/targets.log; \
	$(call side-step,$$rtl,$(BUILD)/signoff/rtl.log) \
	$(call side-step,$$tile_flush,$(BUILD)/signoff/scan_flush_tile.log) \
	$(call side-step,$$top_flush,$(BUILD)/signoff/top_checks.log) \
	exit $$failed

clean:
	rm -rf $(BUILD)/*
