# =============================================================================
# config.mk : ORFS settings of the convolver tile
# =============================================================================

TILE_FLOW   := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
COMMON_FLOW := $(abspath $(TILE_FLOW)/../common)
PROJECT     := $(abspath $(TILE_FLOW)/../..)

export DESIGN_NAME     = fce_tile
export DESIGN_NICKNAME = fce_tile
export PLATFORM        = ihp-sg13g2

# -----------------------------------------------------------------------------
# Sources and constraints
# -----------------------------------------------------------------------------

LANES ?= 2
TILE_VERILOG_FILES ?= $(shell $(PYTHON_EXE) $(COMMON_FLOW)/design_files.py fce_tile)

export VERILOG_FILES      = $(TILE_VERILOG_FILES)
export VERILOG_TOP_PARAMS = LANES $(LANES)
export SYNTH_HDL_FRONTEND = slang

TILE_SDC ?= $(PROJECT)/constraints/fce_tile.sdc
export SDC_FILE = $(TILE_SDC)
export TILE_SDC

# -----------------------------------------------------------------------------
# Macros and corners
# -----------------------------------------------------------------------------

SRAM_VIEWS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
BANK_RAM   := RM_IHPSG13_2P_256x32_c2_bm_bist
COEF_RAM   := RM_IHPSG13_1P_64x64_c2_bm_bist

export TILE_BANK_RAM = $(BANK_RAM)
export TILE_COEF_RAM = $(COEF_RAM)

export ADDITIONAL_LEFS = $(SRAM_VIEWS)/lef/$(BANK_RAM).lef \
                         $(SRAM_VIEWS)/lef/$(COEF_RAM).lef
export ADDITIONAL_GDS  = $(SRAM_VIEWS)/gds/$(BANK_RAM).gds \
                         $(SRAM_VIEWS)/gds/$(COEF_RAM).gds

export ADDITIONAL_SLOW_LIBS = $(SRAM_VIEWS)/lib/$(BANK_RAM)_slow_1p08V_125C.lib \
                              $(SRAM_VIEWS)/lib/$(COEF_RAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_VIEWS)/lib/$(BANK_RAM)_fast_1p32V_m55C.lib \
                              $(SRAM_VIEWS)/lib/$(COEF_RAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS  = $(SRAM_VIEWS)/lib/$(BANK_RAM)_typ_1p20V_25C.lib \
                              $(SRAM_VIEWS)/lib/$(COEF_RAM)_typ_1p20V_25C.lib
export ADDITIONAL_LIBS      = $(ADDITIONAL_SLOW_LIBS)

export CORNERS   = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

export SYNTH_SCRIPT           = $(TILE_FLOW)/synth.tcl
export SYNTH_HIERARCHICAL     = 0
export ABC_AREA               = 1
export ABC_CLOCK_PERIOD_IN_PS = 7142
export SYNTH_REPEATABLE_BUILD = 1
export TILE_CLOCK_GATE        = sg13g2_slgcp_1
export TILE_CLOCK_GATE_MIN    = 4
export TILE_SCAN_ENABLE       = scan_en

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

TILE_GEOMETRY ?= $(WORK_HOME)/floorplan/geometry
-include $(TILE_GEOMETRY).mk
export TILE_GEOMETRY_TCL = $(TILE_GEOMETRY).tcl
export TILE_COMMON_FLOW  = $(COMMON_FLOW)
export TILE_FLOW_DIR     = $(TILE_FLOW)

export REMOVE_ABC_BUFFERS  = 1
export LAYER_PARASITICS_FILE = $(COMMON_FLOW)/ihp_rc.tcl
export MAKE_TRACKS         = $(COMMON_FLOW)/ihp_tracks.tcl
export FASTROUTE_TCL       = $(COMMON_FLOW)/ihp_fastroute.tcl
export MAX_ROUTING_LAYER   = Metal5
export POST_FLOORPLAN_TCL  = $(TILE_FLOW)/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(TILE_FLOW)/macro_place.tcl
export PDN_TCL             = $(TILE_FLOW)/pdn.tcl
export POST_PDN_TCL        = $(TILE_FLOW)/post_pdn.tcl

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

export PLACE_DENSITY                 = 0.60
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TILE_FLOW)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL         = $(TILE_FLOW)/post_global_place.tcl
export PRE_IO_PLACEMENT_TCL          = $(TILE_FLOW)/pins.tcl
export POST_RESIZE_TCL               = $(TILE_FLOW)/post_resize.tcl
export POST_DETAIL_PLACE_TCL         = $(TILE_FLOW)/post_detail_place.tcl
export SETUP_SLACK_MARGIN            = 0.10
export HOLD_SLACK_MARGIN             = 0.05

# Sign-off of run S2 found 28 pins over the slew limit and 28 over the
# capacitance limit that the estimates had passed, so repair keeps a fifth
# of each limit in hand.
export CAP_MARGIN                    = 20
export SLEW_MARGIN                   = 20
export TNS_END_PERCENT               = 100
