# =============================================================================
# top.mk : chip flow stages
# =============================================================================

TOP_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_WORK    ?= $(TOP_ROOT)/build/top
TOP_CORES   ?= 4
TOP_STAMPS  := $(TOP_WORK)/stamps
TOP_RESULTS := $(TOP_WORK)/results/ihp-sg13g2/fce_top/base
TOP_REPORTS := $(TOP_WORK)/reports/ihp-sg13g2/fce_top/base
TOP_PYTHON  ?= python3

# Tile views: the tile flow's abstract unless given on the command line
TOP_TILE_VIEWS    ?= $(TOP_ROOT)/build/tile/abstract
TOP_TILE_LEF      ?= $(TOP_TILE_VIEWS)/fce_tile.lef
TOP_TILE_SLOW_LIB ?= $(TOP_TILE_VIEWS)/fce_tile_slow.lib
TOP_TILE_FAST_LIB ?= $(TOP_TILE_VIEWS)/fce_tile_fast.lib
TOP_SDC           ?= $(TOP_ROOT)/constraints/fce_top.sdc

# OpenROAD runs pinned to the last cores of the machine, away from the tile
# flow's, so that a rerun at the same thread count repeats exactly.
TOP_CPUS ?= $(shell echo $$((15 - $(TOP_CORES))))-14
TOP_ORFS  = TMPDIR=/tmp taskset -c $(TOP_CPUS) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
            DESIGN_CONFIG=$(TOP_ROOT)/flow/top/config.mk \
            WORK_HOME=$(TOP_WORK) NUM_CORES=$(TOP_CORES) \
            TOP_SDC=$(abspath $(TOP_SDC)) TOP_TILE_LEF=$(abspath $(TOP_TILE_LEF)) \
            TOP_TILE_SLOW_LIB=$(abspath $(TOP_TILE_SLOW_LIB)) \
            TOP_TILE_FAST_LIB=$(abspath $(TOP_TILE_FAST_LIB))

.PHONY: top-synth top-floorplan top-place FORCE

# -----------------------------------------------------------------------------
# Input fingerprints
# -----------------------------------------------------------------------------

# Each stage reruns when the content of its inputs changes. A fingerprint
# file is rewritten only then, so its date marks the last real change.
define top-fingerprint
	@mkdir -p $(TOP_STAMPS)
	@{ echo "cores $(TOP_CORES) rtl $(TOP_VERILOG_FILES)"; \
	   cat $(3) 2>/dev/null; \
	   sha256sum $(2); } > $(1).new
	@cmp -s $(1).new $(1) && rm $(1).new || mv $(1).new $(1)
endef

TOP_SYNTH_INPUTS = $(shell $(TOP_PYTHON) $(TOP_ROOT)/flow/common/design_files.py fce_top) \
                   $(TOP_SDC) $(TOP_TILE_SLOW_LIB) $(TOP_TILE_FAST_LIB) \
                   $(TOP_ROOT)/flow/top/config.mk \
                   $(TOP_ROOT)/flow/common/design_files.py

TOP_FLOORPLAN_INPUTS = $(TOP_TILE_LEF) \
                       $(TOP_ROOT)/flow/top/floorplan.py \
                       $(TOP_ROOT)/flow/top/pads.tcl \
                       $(TOP_ROOT)/flow/top/pre_floorplan.tcl \
                       $(TOP_ROOT)/flow/top/post_floorplan.tcl \
                       $(TOP_ROOT)/flow/top/tiles.tcl \
                       $(TOP_ROOT)/flow/top/keep_outs.tcl \
                       $(TOP_ROOT)/flow/top/pdn.tcl \
                       $(TOP_ROOT)/flow/common/ihp_tracks.tcl \
                       $(TOP_ROOT)/flow/common/ihp_fastroute.tcl \
                       $(TOP_ROOT)/flow/common/scan_swap.tcl

TOP_PLACE_INPUTS = $(TOP_ROOT)/flow/top/fences.tcl \
                   $(TOP_ROOT)/flow/top/pre_global_place.tcl \
                   $(TOP_ROOT)/flow/top/post_global_place.tcl \
                   $(TOP_ROOT)/flow/top/post_resize.tcl \
                   $(TOP_ROOT)/flow/top/post_detail_place.tcl \
                   $(TOP_ROOT)/flow/top/report_place.tcl \
                   $(TOP_ROOT)/flow/top/picture.py

$(TOP_STAMPS)/synth.inputs: FORCE
	$(call top-fingerprint,$@,$(TOP_SYNTH_INPUTS),)

$(TOP_STAMPS)/floorplan.inputs: $(TOP_STAMPS)/synth.inputs FORCE
	$(call top-fingerprint,$@,$(TOP_FLOORPLAN_INPUTS),$<)

$(TOP_STAMPS)/place.inputs: $(TOP_STAMPS)/floorplan.inputs FORCE
	$(call top-fingerprint,$@,$(TOP_PLACE_INPUTS),$<)

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------

# Each stage starts from the database that the previous one saved.
$(TOP_STAMPS)/synth.done: $(TOP_STAMPS)/synth.inputs
	rm -f $(TOP_RESULTS)/1_* $(TOP_RESULTS)/clock_period.txt
	$(TOP_ORFS) synth
	touch $@

$(TOP_STAMPS)/floorplan.done: $(TOP_STAMPS)/floorplan.inputs $(TOP_STAMPS)/synth.done
	$(TOP_PYTHON) $(TOP_ROOT)/flow/top/floorplan.py \
	    --stat $(TOP_REPORTS)/synth_stat.txt \
	    --liberty $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	    --tile-lef $(TOP_TILE_LEF) \
	    --out $(TOP_WORK)/floorplan/geometry
	$(TOP_ORFS) do-floorplan
	touch $@

$(TOP_STAMPS)/place.done: $(TOP_STAMPS)/place.inputs $(TOP_STAMPS)/floorplan.done
	$(TOP_ORFS) do-place
	cp $(TOP_REPORTS)/fce_top_placed.png $(TOP_WORK)/fce_top_placed.png
	touch $@

top-synth: $(TOP_STAMPS)/synth.done
top-floorplan: $(TOP_STAMPS)/floorplan.done
top-place: $(TOP_STAMPS)/place.done
