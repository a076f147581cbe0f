# =============================================================================
# eco.mk : Release 1.1 synthesis and ECO on the routed 1.0 chip
# =============================================================================

CLIP_ROOT          := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
CLIP_BUILD          ?= $(CLIP_ROOT)/build/clip
CLIP_SYNTH_WORK    := $(CLIP_BUILD)/synth
CLIP_SYNTH_RESULTS := $(CLIP_SYNTH_WORK)/results/ihp-sg13g2/fce_top/base
CLIP_ECO_WORK      := $(CLIP_BUILD)/eco
CLIP_RESULTS       := $(CLIP_ECO_WORK)/results/ihp-sg13g2/fce_top/base
CLIP_LOGS          := $(CLIP_ECO_WORK)/logs/ihp-sg13g2/fce_top/base
CLIP_STAMPS        := $(CLIP_BUILD)/stamps
CLIP_PYTHON        ?= python3

# The released chip that the ECO starts from
CLIP_RELEASE_WORK    ?= $(CLIP_ROOT)/build/top
CLIP_RELEASE_RESULTS := $(CLIP_RELEASE_WORK)/results/ihp-sg13g2/fce_top/base

# The chip's RTL list, with the patched copies in place of the frozen files
CLIP_VERILOG_FILES = $(patsubst $(CLIP_ROOT)/rtl/%,$(CLIP_BUILD)/src/rtl/%, \
                       $(filter-out $(CLIP_ROOT)/rtl/tile/%, \
                         $(shell $(CLIP_PYTHON) $(CLIP_ROOT)/flow/common/design_files.py fce_top)))

# The new status flops sit beside the register file's status flops, on the
# leaves of its tree, and follow u_regfile.status[7] in its scan chain.
CLIP_SCAN_AFTER  := u_regfile.status[7]
CLIP_CLOCK_GROUP := u_regfile.*

CLIP_LIBERTY = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
               $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
               $(abspath $(TOP_TILE_SLOW_LIB))

clip-orfs = TMPDIR=/tmp taskset -c $(TOP_CPUS) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
            DESIGN_CONFIG=$(CLIP_ROOT)/flow/top/backend.mk \
            WORK_HOME=$(CLIP_ECO_WORK) NUM_CORES=$(TOP_CORES) \
            TOP_GEOMETRY=$(CLIP_RELEASE_WORK)/floorplan/geometry \
            TOP_SDC=$(abspath $(TOP_SDC)) TOP_TILE_LEF=$(abspath $(TOP_TILE_LEF)) \
            TOP_TILE_SLOW_LIB=$(abspath $(TOP_TILE_SLOW_LIB)) \
            TOP_TILE_FAST_LIB=$(abspath $(TOP_TILE_FAST_LIB)) \
            TOP_TILE_GDS=$(abspath $(TOP_TILE_GDS))

.PHONY: clip-synth clip-final

# -----------------------------------------------------------------------------
# Synthesis of the patched RTL
# -----------------------------------------------------------------------------

# The chip's own synthesis stage, in a work folder of its own. Its stamp
# follows the frozen files, so the patched files' content is checked here.
clip-synth: clip-src
	@mkdir -p $(CLIP_STAMPS)
	@sha256sum $(CLIP_VERILOG_FILES) > $(CLIP_STAMPS)/synth.rtl.new
	@cmp -s $(CLIP_STAMPS)/synth.rtl.new $(CLIP_STAMPS)/synth.rtl \
	    || { rm -f $(CLIP_SYNTH_WORK)/stamps/synth.done; mv $(CLIP_STAMPS)/synth.rtl.new $(CLIP_STAMPS)/synth.rtl; }
	@rm -f $(CLIP_STAMPS)/synth.rtl.new
	$(MAKE) --no-print-directory top-synth TOP_WORK=$(CLIP_SYNTH_WORK) \
	    TOP_VERILOG_FILES="$(CLIP_VERILOG_FILES)"
	test -s $(CLIP_SYNTH_RESULTS)/1_2_yosys.v

# -----------------------------------------------------------------------------
# ECO on the routed chip
# -----------------------------------------------------------------------------

CLIP_ECO_INPUTS = $(CLIP_RELEASE_RESULTS)/6_final.odb $(CLIP_RELEASE_RESULTS)/6_final.sdc \
                  $(CLIP_RELEASE_RESULTS)/6_final.v $(CLIP_SYNTH_RESULTS)/1_2_yosys.v \
                  $(CLIP_ROOT)/flow/clip/cones.py $(CLIP_ROOT)/flow/clip/directed.json \
                  $(CLIP_ROOT)/flow/clip/eco.tcl $(CLIP_ROOT)/flow/clip/eco_timing.tcl \
                  $(CLIP_ROOT)/flow/clip/eco_check.tcl $(CLIP_ROOT)/flow/top/eco_extract.tcl \
                  $(CLIP_ROOT)/flow/clip/eco.mk $(CLIP_ROOT)/flow/top/backend.mk \
                  $(CLIP_ROOT)/flow/top/config.mk $(CLIP_ROOT)/flow/top/finish.py \
                  $(CLIP_ROOT)/flow/top/pre_final_report.tcl \
                  $(TOP_TILE_LEF) $(TOP_TILE_SLOW_LIB) $(TOP_TILE_FAST_LIB) $(TOP_TILE_GDS)

# The stage reruns when the content of an input changes.
clip-final: clip-synth
	@mkdir -p $(CLIP_STAMPS)
	@{ echo "cores $(TOP_CORES) anchor $(CLIP_SCAN_AFTER) group $(CLIP_CLOCK_GROUP)"; sha256sum $(CLIP_ECO_INPUTS); } > $(CLIP_STAMPS)/eco.inputs.new
	@if cmp -s $(CLIP_STAMPS)/eco.inputs.new $(CLIP_STAMPS)/eco.inputs && test -s $(CLIP_RESULTS)/6_finished.gds; then \
	    echo "clip-final: inputs unchanged, $(CLIP_RESULTS)/6_finished.gds kept"; rm $(CLIP_STAMPS)/eco.inputs.new; \
	else \
	    rm -f $(CLIP_STAMPS)/eco.inputs && $(MAKE) --no-print-directory clip-eco-run && \
	    mv $(CLIP_STAMPS)/eco.inputs.new $(CLIP_STAMPS)/eco.inputs; \
	fi

.PHONY: clip-eco-run
clip-eco-run:
	rm -rf $(CLIP_ECO_WORK)
	mkdir -p $(CLIP_RESULTS) $(CLIP_LOGS)
	cp $(CLIP_RELEASE_RESULTS)/6_final.odb $(CLIP_RESULTS)/6_0_release.odb
	cp $(CLIP_RELEASE_RESULTS)/6_final.sdc $(CLIP_RESULTS)/6_0_release.sdc
	$(CLIP_PYTHON) $(CLIP_ROOT)/flow/clip/cones.py --old $(CLIP_RELEASE_RESULTS)/6_final.v \
	    --new $(CLIP_SYNTH_RESULTS)/1_2_yosys.v --liberty $(CLIP_LIBERTY) --macro fce_tile \
	    --directed $(CLIP_ROOT)/flow/clip/directed.json --out $(CLIP_RESULTS)/eco_plan.json > $(CLIP_LOGS)/6_0_cones.log 2>&1 \
	    || { cat $(CLIP_LOGS)/6_0_cones.log; exit 1; }
	cat $(CLIP_LOGS)/6_0_cones.log
	$(clip-orfs) run RUN_SCRIPT=$(CLIP_ROOT)/flow/clip/eco.tcl RUN_LOG_NAME_STEM=6_0_clip_eco \
	    CLIP_ECO_PLAN=$(CLIP_RESULTS)/eco_plan.json CLIP_ECO_REPORT=$(CLIP_RESULTS)/eco_report.txt \
	    CLIP_SCAN_AFTER='$(CLIP_SCAN_AFTER)' CLIP_CLOCK_GROUP='$(CLIP_CLOCK_GROUP)'
	cp $(CLIP_RESULTS)/6_0_release.sdc $(CLIP_RESULTS)/5_route.sdc
	$(clip-orfs) run RUN_SCRIPT=$(CLIP_ROOT)/flow/top/eco_extract.tcl RUN_LOG_NAME_STEM=6_1_clip_extract \
	    TOP_ECO_INPUT=6_0_eco.odb TOP_ECO_SPEF=clip
	$(clip-orfs) run RUN_SCRIPT=$(CLIP_ROOT)/flow/clip/eco_timing.tcl RUN_LOG_NAME_STEM=6_1_clip_timing \
	    CLIP_ECO_REPORT=$(CLIP_RESULTS)/eco_report.txt CLIP_TIMING_ROUND=1
	$(clip-orfs) run RUN_SCRIPT=$(CLIP_ROOT)/flow/top/eco_extract.tcl RUN_LOG_NAME_STEM=6_1_clip_extract2 \
	    TOP_ECO_INPUT=6_0_timing1.odb TOP_ECO_SPEF=clip_timing1
	$(clip-orfs) run RUN_SCRIPT=$(CLIP_ROOT)/flow/clip/eco_timing.tcl RUN_LOG_NAME_STEM=6_1_clip_timing2 \
	    CLIP_ECO_REPORT=$(CLIP_RESULTS)/eco_report.txt CLIP_TIMING_ROUND=2
	cp $(CLIP_RESULTS)/6_0_release.sdc $(CLIP_RESULTS)/6_1_fill.sdc
	cp $(CLIP_RESULTS)/6_0_release.sdc $(CLIP_RESULTS)/6_final.sdc
	$(clip-orfs) do-6_report PRE_FINAL_REPORT_TCL=$(CLIP_ROOT)/flow/top/pre_final_report.tcl
	$(clip-orfs) run RUN_SCRIPT=$(CLIP_ROOT)/flow/clip/eco_check.tcl RUN_LOG_NAME_STEM=6_2_clip_check
	$(clip-orfs) do-gds
	$(MAKE) --no-print-directory -f $(CLIP_ROOT)/flow/top/finish.mk top-finish FINISH_WORK=$(CLIP_ECO_WORK)
	test -s $(CLIP_RESULTS)/6_finished.gds
