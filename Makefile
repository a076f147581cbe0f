# ============================================================================
# Makefile : Petzite-FCE build, flow and check targets
# ============================================================================

SHELL      := /bin/bash
export TMPDIR ?= /tmp

BUILD      := build
SIGNOFF    := signoff
CHECKS     := $(BUILD)/checks

.PHONY: help model-test bench early xcheck long-runs ci signoff signoff-1.0 signoff-steps signoff-1.0-steps \
        tile-views scan-flush-tile scan-flush-top clip-xcheck clip-long-runs clip-scan-flush clean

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
	@echo "targets      specification targets outside signoff, on the final databases"
	@echo "clip-targets the same targets on the Release 1.1 chip"
	@echo "ci           the continuous integration checks"
	@echo "signoff      Release 1.1: 1.0's stages, the ECO, the signoff command and the own checks"
	@echo "signoff-1.0  Release 1.0: both levels to GDS, the signoff command and the own checks"
	@echo "handoff      GDS, netlists, parasitics, SDC and abstracts for the package team (RELEASE=1.0 or 1.1)"
	@echo "lane-timing  lane, SPI and scan timing at the pins, pads and power (RELEASE=1.0 or 1.1)"

# ----------------------------------------------------------------------------
# Flow fragments
# ----------------------------------------------------------------------------

-include flow/tile/tile.mk
-include flow/top/top.mk
-include flow/clip/clip.mk
-include flow/clip/eco.mk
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
# Own checks of the final netlists and the Release 1.1 RTL
# ----------------------------------------------------------------------------

FINAL_TILE := $(BUILD)/tile/results/ihp-sg13g2/fce_tile/base
FINAL_TOP  := $(BUILD)/top/results/ihp-sg13g2/fce_top/base
FINAL_CLIP := $(BUILD)/clip/eco/results/ihp-sg13g2/fce_top/base
SCAN_HOLDS := --hold scan_en=1 --hold test_mode=1 --hold rst_n=1

scan-flush-tile:
	scripts/scan_flush/scan_flush.sh --top fce_tile --chains 2 $(SCAN_HOLDS) \
	    --out $(CHECKS)/scan_flush_tile $(FINAL_TILE)/6_final.v

scan-flush-top:
	scripts/scan_flush/scan_flush.sh --top fce_top --chains 12 $(SCAN_HOLDS) --hold spi_cs_n=0 \
	    --out $(CHECKS)/scan_flush_top $(FINAL_TOP)/6_final.v $(FINAL_TILE)/6_final.v

clip-scan-flush:
	scripts/scan_flush/scan_flush.sh --top fce_top --chains 12 $(SCAN_HOLDS) --hold spi_cs_n=0 \
	    --out $(CHECKS)/scan_flush_clip $(FINAL_CLIP)/6_final.v $(FINAL_TILE)/6_final.v

CLIP_CHECK_DESIGN     ?= $(BUILD)/clip/design.json
CLIP_CHECK_SOURCES    ?= $(BUILD)/clip/src
CLIP_CHECK_LONG_RUN   ?= k_saturation +seed=13
CLIP_CHECK_LONG_LIMIT ?= 120

# Every file of the 1.1 design list takes the place of the 1.0 file of the
# same name, and a 1.0 file left in the compiled list fails the check.
clip-xcheck:
	@files=$$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
	    $(CLIP_CHECK_DESIGN)) && [[ -n $$files ]] || { echo "xcheck: FAIL no file list in $(CLIP_CHECK_DESIGN)"; exit 1; }; \
	scripts/xcheck/xcheck.sh --out $(CHECKS)/xcheck_clip $$(printf -- '--replace %s ' $$files) || exit 1; \
	if grep '^rtl/' $(CHECKS)/xcheck_clip/files.txt; then \
	    echo "xcheck: FAIL the files above are Release 1.0's"; exit 1; \
	fi

# The long run of tb/long_runs.sh on Release 1.1. That script builds the
# bench from the 1.0 configuration, so the same steps are made here with
# the 1.1 configuration. The 1.1 bench reads its cases from the folder that
# its FCE_CASES define names, relative to the project root, and the check
# fails unless that folder is the 1.1 cases'.
clip-long-runs:
	@out=$(CHECKS)/long_runs_clip; run="$(CLIP_CHECK_LONG_RUN)"; name=$${run// /,}; name=$${name//+/}; \
	cases=$(abspath $(CLIP_CHECK_SOURCES))/tests/cases; \
	fail() { echo "long_runs: FAIL $$*"; exit 1; }; \
	mkdir -p $$out || fail "cannot create $$out"; \
	for kind in prog stim exp; do \
	    [[ -s $$cases/$${run%% *}.$$kind.hex ]] || fail "$$cases/$${run%% *}.$$kind.hex missing"; \
	done; \
	python3 -c 'import json, sys; sys.exit(f"FCE_CASES=\"{sys.argv[2]}/\"" not in json.load(open(sys.argv[1]))["bench"]["defines"])' \
	    $(CLIP_CHECK_DESIGN) $$cases || fail "the bench of $(CLIP_CHECK_DESIGN) does not read its cases from $$cases"; \
	period=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' \
	    $(CLIP_CHECK_DESIGN)) || fail "no core period in $(CLIP_CHECK_DESIGN)"; \
	$(SIGNOFF) run signoff/fce_top_clip.toml --only design,bench --out $$out/bench > $$out/bench.log 2>&1; \
	status=$$?; tail -n 1 $$out/bench.log; \
	[[ $$status -eq 0 ]] || fail "bench build and CI runs, exit $$status (see $$out/bench.log)"; \
	grep -q '^SIGNOFF PARTIAL' $$out/bench.log || fail "no verdict in $$out/bench.log"; \
	bench=$$PWD/$$out/bench/bench/obj/bench; [[ -x $$bench ]] || fail "no bench binary at $$bench"; \
	log=$$PWD/$$out/$$name.log; start=$$SECONDS; \
	timeout $(CLIP_CHECK_LONG_LIMIT) $$bench +test=$$run +period_ns=$$period > $$log 2>&1; \
	status=$$?; took=$$((SECONDS - start)); \
	verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -n 1); \
	if [[ $$status -eq 124 ]]; then fail "$$name, time-out after $(CLIP_CHECK_LONG_LIMIT) s"; \
	elif [[ $$status -ne 0 ]]; then fail "$$name, exit $$status after $$took s"; \
	elif grep -qE '^BENCH FAIL|%Error|Assertion failed' $$log || [[ $$verdict != "BENCH PASS" ]]; then \
	    fail "$$name after $$took s: $$(grep -m 1 -E '^BENCH FAIL|%Error|Assertion failed' $$log)"; \
	fi; \
	echo "long_runs: PASS $$name ($$took s, $$(grep -m 1 'output words checked' $$log | sed 's/^fce_tb: //'))"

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

# Release 1.1 from the checkout: Release 1.0's stages, the ECO on the routed
# chip, the signoff command on the tile and the 1.1 chip, and the project's
# own checks on the 1.1 chip. Side by side:
#   the 1.1 RTL's reset check and long run beside the tile flow,
#   the tile's scan flush beside its views and the chip flow,
#   the synthesis of the 1.1 RTL beside the chip flow, on the check core,
#   the tile's sign-off beside the chip flow and the ECO,
#   the 1.1 chip's targets and scan flush beside its sign-off.
# The synthesis waits for the RTL checks, because clip-src writes the
# patched tree again. The chip's sign-off waits for the tile's, whose run
# its levels check reads, so no two sign-off runs of a whole level overlap.
# Every step runs after a failure, the figures go to runs/signoff.csv, and
# the target fails if any step did. Time and memory go to
# build/signoff/time.txt.
signoff:
	$(call measured,$(BUILD)/signoff/time.txt,signoff-steps)

signoff-steps:
	@mkdir -p $(BUILD)/signoff; failed=0; \
	( side=0; \
	  taskset -c $(CHECK_CPUS) $(STEP_MAKE) clip-src || side=1; \
	  taskset -c $(CHECK_CPUS) $(STEP_MAKE) clip-xcheck || side=1; \
	  taskset -c $(CHECK_CPUS) $(STEP_MAKE) clip-long-runs || side=1; \
	  exit $$side ) > $(BUILD)/signoff/clip_rtl.log 2>&1 & clip_rtl=$$!; \
	$(STEP_MAKE) tile-final || failed=1; \
	taskset -c $(CHECK_CPUS) $(STEP_MAKE) scan-flush-tile > $(BUILD)/signoff/scan_flush_tile.log 2>&1 & tile_flush=$$!; \
	$(STEP_MAKE) tile-views || failed=1; \
	$(SIGNOFF) run signoff/fce_tile.toml --record --out $(BUILD)/signoff/fce_tile \
	    > $(BUILD)/signoff/fce_tile.log 2>&1 & tile_signoff=$$!; \
	$(call side-step,$$clip_rtl,$(BUILD)/signoff/clip_rtl.log) \
	taskset -c $(CHECK_CPUS) $(STEP_MAKE) clip-synth TOP_CPUS=$(CHECK_CPUS) \
	    > $(BUILD)/signoff/clip_synth.log 2>&1 & clip_synth=$$!; \
	$(STEP_MAKE) top-final || failed=1; \
	$(call side-step,$$clip_synth,$(BUILD)/signoff/clip_synth.log) \
	$(STEP_MAKE) clip-final || failed=1; \
	$(call side-step,$$tile_signoff,$(BUILD)/signoff/fce_tile.log) \
	( side=0; \
	  taskset -c $(SIGNOFF_CHECK_CPUS) $(STEP_MAKE) clip-targets || side=1; \
	  taskset -c $(SIGNOFF_CHECK_CPUS) $(STEP_MAKE) clip-scan-flush || side=1; \
	  exit $$side ) > $(BUILD)/signoff/clip_checks.log 2>&1 & clip_checks=$$!; \
	$(SIGNOFF) run signoff/fce_top_clip.toml --record --out $(BUILD)/signoff/fce_top_clip || failed=1; \
	$(call side-step,$$tile_flush,$(BUILD)/signoff/scan_flush_tile.log) \
	$(call side-step,$$clip_checks,$(BUILD)/signoff/clip_checks.log) \
	exit $$failed

# Release 1.0 as it was signed off, with the own checks on the 1.0 chip and
# the same steps side by side. Time and memory go to build/signoff/time_1.0.txt.
signoff-1.0:
	$(call measured,$(BUILD)/signoff/time_1.0.txt,signoff-1.0-steps)

signoff-1.0-steps:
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
	  taskset -c $(SIGNOFF_CHECK_CPUS) $(STEP_MAKE) targets || side=1; \
	  taskset -c $(SIGNOFF_CHECK_CPUS) $(STEP_MAKE) scan-flush-top || side=1; \
	  exit $$side ) > $(BUILD)/signoff/top_checks.log 2>&1 & top_checks=$$!; \
	$(SIGNOFF) run signoff/fce_top.toml --record --out $(BUILD)/signoff/fce_top || failed=1; \
	$(call side-step,$$rtl,$(BUILD)/signoff/rtl.log) \
	$(call side-step,$$tile_flush,$(BUILD)/signoff/scan_flush_tile.log) \
	$(call side-step,$$top_checks,$(BUILD)/signoff/top_checks.log) \
	exit $$failed

clean:
	rm -rf $(BUILD)/*
