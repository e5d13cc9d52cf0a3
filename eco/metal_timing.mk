# ============================================================================
# metal_timing.mk : release 1.3 timing against release 1.2
# ============================================================================

METAL_COMPARE       ?= $(METAL_DIR)/compare
METAL_COMPARE_TEST  := $(METAL_DIR)/compare_test
METAL_TIMING_BEFORE ?= $(SIGNOFF_OUT)/fayette_core_eco
METAL_TIMING_AFTER  ?= $(SIGNOFF_OUT)/fayette_core_metal
TIMING_TOOL         ?= sta -no_splash

.PHONY: metal-timing-compare metal-timing-selftest

# ============================================================================
# Timer run of release 1.3
# ============================================================================
# Each sign-off corner reads the kit's cells of the same name and the
# partition view of the flow corner beside it. Sign-off reads an older
# revision of the cell Liberty, so the timer's slack lies up to 0.2 ns below
# sign-off's. Each path is therefore taken through sign-off's startpoint.
METAL_TIMING_CORNERS := slow_1p08V_125C:slow typ_1p20V_25C:typical fast_1p32V_m40C:fast
METAL_TIMING_MODES   := func shift capture

metal_timing_liberty = --liberty $(1)=$(KIT_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_$(1).lib \
                       --liberty $(1)=$(ECO_DIR)/beacon_group/views/beacon_group_$(2).lib

METAL_TRACE_ARGS = --netlist $(METAL_TOP)/final/13_final.v --design fayette_core \
    $(foreach mode,$(METAL_TIMING_MODES),--sdc $(mode)=constraints/fayette_core.$(mode).sdc) \
    $(foreach pair,$(METAL_TIMING_CORNERS),\
        $(call metal_timing_liberty,$(word 1,$(subst :, ,$(pair))),$(word 2,$(subst :, ,$(pair))))) \
    --timer "$(TIMING_TOOL)" --script eco/trace_paths.tcl --change-nets $(METAL_STAGE).nets

# ============================================================================
# Comparison
# ============================================================================
# Every fall of more than 10 ps must have a net on its path whose extraction
# changed between the two sign-off runs
metal-timing-compare:
	@mkdir -p $(METAL_COMPARE)
	@$(PYTHON) eco/trace_timing.py --before $(METAL_TIMING_BEFORE) --after $(METAL_TIMING_AFTER) \
	    $(METAL_TRACE_ARGS) --work $(METAL_COMPARE)/timer --nets $(METAL_COMPARE)/changed_nets.tsv \
	    > $(METAL_COMPARE)/timing.txt; status=$$?; cat $(METAL_COMPARE)/timing.txt; exit $$status

# Release 1.3 against itself and doctored copies of its run, each of which
# must end as the case says
metal-timing-selftest:
	@$(PYTHON) tests/cases/eco/metal_timing_selftest.py --run $(METAL_TIMING_AFTER) \
	    --scratch $(METAL_COMPARE_TEST) --change-nets $(METAL_STAGE).nets -- $(METAL_TRACE_ARGS)
