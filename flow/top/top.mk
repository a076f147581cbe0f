# =============================================================================
# top.mk : chip flow stages
# =============================================================================

TOP_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_WORK    ?= $(TOP_ROOT)/build/top
TOP_CORES   ?= 8
TOP_STAMPS  := $(TOP_WORK)/stamps
TOP_RESULTS := $(TOP_WORK)/results/ihp-sg13g2/fce_top/base
TOP_REPORTS := $(TOP_WORK)/reports/ihp-sg13g2/fce_top/base
TOP_PYTHON  ?= python3

# Tile views: the tile flow's abstract unless given on the command line
TOP_TILE_VIEWS    ?= $(TOP_ROOT)/build/tile/abstract
TOP_TILE_LEF      ?= $(TOP_TILE_VIEWS)/fce_tile.lef
TOP_TILE_SLOW_LIB ?= $(TOP_TILE_VIEWS)/fce_tile_slow.lib
TOP_TILE_FAST_LIB ?= $(TOP_TILE_VIEWS)/fce_tile_fast.lib
TOP_TILE_GDS      ?= $(TOP_ROOT)/build/tile/results/ihp-sg13g2/fce_tile/base/6_finished.gds
TOP_SDC           ?= $(TOP_ROOT)/constraints/fce_top.sdc

# OpenROAD runs pinned to the last cores of the machine, away from the tile
# flow's, so that a rerun at the same thread count repeats exactly.
TOP_CPUS ?= $(shell echo $$((15 - $(TOP_CORES))))-14
top-orfs  = TMPDIR=/tmp taskset -c $(TOP_CPUS) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
            DESIGN_CONFIG=$(TOP_ROOT)/flow/top/$(1) \
            WORK_HOME=$(TOP_WORK) NUM_CORES=$(TOP_CORES) \
            TOP_SDC=$(abspath $(TOP_SDC)) TOP_TILE_LEF=$(abspath $(TOP_TILE_LEF)) \
            TOP_TILE_SLOW_LIB=$(abspath $(TOP_TILE_SLOW_LIB)) \
            TOP_TILE_FAST_LIB=$(abspath $(TOP_TILE_FAST_LIB)) \
            TOP_TILE_GDS=$(abspath $(TOP_TILE_GDS)) \
            TOP_TILE_INSERTION="$(TOP_TILE_INSERTION)"
TOP_ORFS         = $(call top-orfs,config.mk)
TOP_ORFS_BACKEND = $(call top-orfs,backend.mk)

# Clock insertion inside the tile at slow and fast, ns, or auto (backend.mk)
TOP_TILE_INSERTION ?= auto

.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-eco top-final FORCE

# -----------------------------------------------------------------------------
# Input fingerprints
# -----------------------------------------------------------------------------

# Each stage reruns when the content of its inputs changes. A fingerprint
# file is rewritten only then, so its date marks the last real change.
define top-fingerprint
	@mkdir -p $(TOP_STAMPS)
	@{ echo "cores $(TOP_CORES) rtl $(TOP_VERILOG_FILES) $(4)"; \
	   cat $(3) 2>/dev/null; \
	   sha256sum $(2); } > $(1).new
	@cmp -s $(1).new $(1) && rm $(1).new || mv $(1).new $(1)
endef

# The synthesis stage writes the first database with the tile's LEF in it,
# and later stages keep that copy, so the LEF is an input here. Without it
# runs C5 and C6 kept the pins of the T9 tile.
TOP_SYNTH_INPUTS = $(shell $(TOP_PYTHON) $(TOP_ROOT)/flow/common/design_files.py fce_top) \
                   $(TOP_SDC) \
                   $(TOP_TILE_LEF) \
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
                       $(TOP_ROOT)/flow/common/ihp_rc.tcl \
                       $(TOP_ROOT)/flow/common/scan_swap.tcl

# The tile's timing views first steer placement repair. Synthesis reads
# only their pins, so a newer view of the same tile restarts from here.
TOP_PLACE_INPUTS = $(TOP_TILE_SLOW_LIB) $(TOP_TILE_FAST_LIB) \
                   $(TOP_ROOT)/flow/top/fences.tcl \
                   $(TOP_ROOT)/flow/top/scan_stitch.tcl \
                   $(TOP_ROOT)/flow/common/scan_chains.tcl \
                   $(TOP_ROOT)/flow/common/spare_cells.tcl \
                   $(TOP_ROOT)/flow/top/pre_global_place.tcl \
                   $(TOP_ROOT)/flow/top/post_global_place.tcl \
                   $(TOP_ROOT)/flow/top/post_resize.tcl \
                   $(TOP_ROOT)/flow/top/post_detail_place.tcl \
                   $(TOP_ROOT)/flow/top/report_place.tcl \
                   $(TOP_ROOT)/flow/top/picture.py

TOP_CTS_INPUTS = $(TOP_ROOT)/flow/top/backend.mk \
                 $(TOP_ROOT)/flow/top/pre_cts.tcl \
                 $(TOP_ROOT)/flow/top/post_cts.tcl \
                 $(TOP_ROOT)/flow/top/clock_report.tcl \
                 $(TOP_ROOT)/flow/common/clock_moves.tcl \
                 $(TOP_ROOT)/flow/common/clock_split.tcl \
                 $(TOP_ROOT)/flow/top/report_stage.tcl \
                 $(TOP_ROOT)/flow/common/scaled_spef.tcl

TOP_GRT_INPUTS = $(TOP_ROOT)/flow/top/pre_global_route.tcl \
                 $(TOP_ROOT)/flow/top/top.mk

# Without the tile's GDS the chip's layout can still be written, with an
# empty tile cell, by naming fce_tile in GDS_ALLOW_EMPTY.
TOP_FINAL_INPUTS = $(TOP_ROOT)/flow/top/backend.mk \
                   $(TOP_ROOT)/flow/top/pre_final_report.tcl \
                   $(TOP_ROOT)/flow/top/decap_plan.py \
                   $(TOP_ROOT)/flow/top/decap.tcl \
                   $(TOP_ROOT)/flow/top/finish.mk \
                   $(TOP_ROOT)/flow/top/finish.py \
                   $(wildcard $(TOP_TILE_GDS))

$(TOP_STAMPS)/synth.inputs: FORCE
	$(call top-fingerprint,$@,$(TOP_SYNTH_INPUTS),)

$(TOP_STAMPS)/floorplan.inputs: $(TOP_STAMPS)/synth.inputs FORCE
	$(call top-fingerprint,$@,$(TOP_FLOORPLAN_INPUTS),$<)

$(TOP_STAMPS)/place.inputs: $(TOP_STAMPS)/floorplan.inputs FORCE
	$(call top-fingerprint,$@,$(TOP_PLACE_INPUTS),$<)

$(TOP_STAMPS)/cts.inputs: $(TOP_STAMPS)/place.inputs FORCE
	$(call top-fingerprint,$@,$(TOP_CTS_INPUTS),$<,tile insertion $(TOP_TILE_INSERTION))

$(TOP_STAMPS)/grt.inputs: $(TOP_STAMPS)/cts.inputs FORCE
	$(call top-fingerprint,$@,$(TOP_GRT_INPUTS),$<)

TOP_ECO_INPUTS = $(TOP_ROOT)/flow/top/eco_extract.tcl \
                 $(TOP_ROOT)/flow/top/eco.tcl

$(TOP_STAMPS)/eco.inputs: $(TOP_STAMPS)/grt.inputs FORCE
	$(call top-fingerprint,$@,$(TOP_ECO_INPUTS),$<)

$(TOP_STAMPS)/final.inputs: $(TOP_STAMPS)/eco.inputs FORCE
	$(call top-fingerprint,$@,$(TOP_FINAL_INPUTS),$<,tile gds $(TOP_TILE_GDS) empty $(GDS_ALLOW_EMPTY))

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

# Each later stage saves its database and adds a row to figures.txt.
define top-stage-report
	$(TOP_ORFS_BACKEND) run RUN_SCRIPT=$(TOP_ROOT)/flow/top/report_stage.tcl RUN_LOG_NAME_STEM=$(or $(2),$(1))_top_report \
	    TOP_STAGE=$(1) TOP_STAGE_LABEL=$(or $(2),$(1)) TOP_FIGURES=$(TOP_WORK)/figures.txt
endef

$(TOP_STAMPS)/cts.done: $(TOP_STAMPS)/cts.inputs $(TOP_STAMPS)/place.done
	$(TOP_ORFS_BACKEND) do-cts
	$(call top-stage-report,4_cts)
	touch $@

# The repair after global routing sizes, swaps and clones but adds no
# buffers on setup paths. Its estimates read the chip's setup about 1.8 to
# 2.2 ns worse than the routed extraction (C27: -1.447 ns at global route,
# +0.353 routed; C28: -1.759 and -0.836), and chasing that gap it strung 30
# rebuffer cells (buf_1, buf_2, 3.3 ns) from u_tile0/part_data[97] towards
# the combiner in C28, which ended at -0.602 ns. With no repair there at all
# (C30), long nets lost the buffers of its design repair (-1.624 ns routed).
TOP_GRT_SETUP_SEQUENCE := unbuffer,sizedown,sizeup,swap,clone

$(TOP_STAMPS)/grt.done: $(TOP_STAMPS)/grt.inputs $(TOP_STAMPS)/cts.done
	$(TOP_ORFS_BACKEND) do-5_1_grt SETUP_MOVE_SEQUENCE=$(TOP_GRT_SETUP_SEQUENCE)
	$(call top-stage-report,5_1_grt)
	touch $@

# The detailed router's database is kept as 5_route_pre_eco.odb; the ECO
# stage reads it and writes 5_route.odb.
$(TOP_STAMPS)/route.done: $(TOP_STAMPS)/grt.done
	$(TOP_ORFS_BACKEND) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call top-stage-report,5_route)
	cp $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route_pre_eco.odb
	touch $@

# One ECO round: $(1) the round, $(2) the database it reads, $(3) the name of
# its parasitics, $(4) its log stem. The extraction runs in a session of
# its own, then the ECO, then the stage report. The ECO's window for the
# top's registers, TOP_ECO_SKEW, is set in backend.mk, because the tree
# stage checks the same window.

# The ECO buffers the tile clock pins only when their spread at slow exceeds
# this (ns). With the tile's own register spread at its target of 0.45 ns,
# the pins may take 0.10 ns of the chip-wide 0.60 ns.
TOP_ECO_PIN_SPREAD := 0.10

# The delay stage of each forwarded clock after the ECO (eco.tcl)
TOP_ECO_FWD_STAGE := sg13g2_dlygate4sd2_1

define top-eco-round
	$(TOP_ORFS_BACKEND) run RUN_SCRIPT=$(TOP_ROOT)/flow/top/eco_extract.tcl RUN_LOG_NAME_STEM=$(4)_extract \
	    TOP_ECO_INPUT=$(2) TOP_ECO_SPEF=$(3)
	$(TOP_ORFS_BACKEND) run RUN_SCRIPT=$(TOP_ROOT)/flow/top/eco.tcl RUN_LOG_NAME_STEM=$(4) \
	    TOP_ECO_INPUT=$(2) TOP_ECO_SPEF=$(3) TOP_ECO_ROUND=$(1) TOP_ECO_PIN_SPREAD=$(TOP_ECO_PIN_SPREAD) \
	    TOP_ECO_FWD_STAGE=$(TOP_ECO_FWD_STAGE)
	$(call top-stage-report,5_route,$(4))
endef

# Two rounds, the second on the first's routed result, as the tile's.
$(TOP_STAMPS)/eco.done: $(TOP_STAMPS)/eco.inputs $(TOP_STAMPS)/route.done
	$(call top-eco-round,1,5_route_pre_eco.odb,before,5_4_eco)
	cp $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route_eco1.odb
	$(call top-eco-round,2,5_route_eco1.odb,round2,5_5_eco)
	touch $@

# A third round on the second's routed result. Routing a round's changes
# moves other nets: in chip run C47 round 2 met setup in its own estimate
# (-0.004 ns before routing) and its routed result read -0.200 ns, from
# u_tile0/part_data[122] into u_combiner.pair_low[144], through an xnor2_1
# that drove 1.024 ns of wire and that no round had buffered.
$(TOP_STAMPS)/eco3.done: $(TOP_STAMPS)/eco.done
	cp $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route_eco2.odb
	$(call top-eco-round,3,5_route_eco2.odb,round3,5_6_eco)
	touch $@

# Decap cells then take the place of fillers where the chip's cells hold
# little Activ and no routed Metal1 comes near (decap_plan.py), and the GDS
# is written again.
$(TOP_STAMPS)/final.done: $(TOP_STAMPS)/final.inputs $(TOP_STAMPS)/eco3.done
	rm -f $(TOP_RESULTS)/6_finished.gds
	$(TOP_ORFS_BACKEND) do-finish do-gds PRE_FINAL_REPORT_TCL=$(TOP_ROOT)/flow/top/pre_final_report.tcl
	$(call top-stage-report,6_final)
	taskset -c $(TOP_CPUS) klayout -b -r $(TOP_ROOT)/flow/top/decap_plan.py \
	    -rd input=$(TOP_RESULTS)/6_final.gds -rd output=$(TOP_RESULTS)/decap_plan.txt \
	    > $(TOP_WORK)/logs/ihp-sg13g2/fce_top/base/6_decap_plan.log 2>&1
	cp $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final_pre_decap.odb
	$(TOP_ORFS_BACKEND) run RUN_SCRIPT=$(TOP_ROOT)/flow/top/decap.tcl RUN_LOG_NAME_STEM=6_decap \
	    TOP_DECAP_PLAN=$(TOP_RESULTS)/decap_plan.txt
	$(TOP_ORFS_BACKEND) do-gds
	$(MAKE) --no-print-directory -f $(TOP_ROOT)/flow/top/finish.mk top-finish
	touch $@

top-synth: $(TOP_STAMPS)/synth.done
top-floorplan: $(TOP_STAMPS)/floorplan.done
top-place: $(TOP_STAMPS)/place.done
top-cts: $(TOP_STAMPS)/cts.done
top-grt: $(TOP_STAMPS)/grt.done
top-route: $(TOP_STAMPS)/route.done
top-eco: $(TOP_STAMPS)/eco3.done
top-final: $(TOP_STAMPS)/final.done
