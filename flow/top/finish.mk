# =============================================================================
# finish.mk : seal ring and density fill on the chip GDS
# =============================================================================

FINISH_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FINISH_WORK    ?= $(or $(TOP_WORK),$(FINISH_ROOT)/build/top)
FINISH_RESULTS ?= $(FINISH_WORK)/results/ihp-sg13g2/fce_top/base
FINISH_LOGS    ?= $(FINISH_WORK)/logs/ihp-sg13g2/fce_top/base
FINISH_KIT     ?= $(PDK_ROOT)/ihp-sg13g2
FINISH_SCRIPT  := $(FINISH_ROOT)/flow/top/finish.py

.PHONY: top-finish

top-finish: $(FINISH_RESULTS)/6_finished.gds

# The kit's PCell library, which draws the seal ring, is loaded only with
# the sg13g2 technology and both variables below. The GDS is written under
# a temporary name so that a failed run leaves no half-written file.
$(FINISH_RESULTS)/6_finished.gds: $(FINISH_RESULTS)/6_final.gds $(FINISH_SCRIPT)
	@mkdir -p $(FINISH_LOGS)
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(FINISH_KIT)/libs.tech/klayout \
	    klayout -n sg13g2 -zz -r $(FINISH_SCRIPT) \
	    -rd input=$< -rd output=$(@:.gds=.partial.gds) \
	    > $(FINISH_LOGS)/6_finish.log 2>&1
	mv $(@:.gds=.partial.gds) $@
