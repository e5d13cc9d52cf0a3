# ============================================================================
# metal_timing.mk : release 1.3 timing against release 1.2
# ============================================================================

METAL_COMPARE       ?= $(METAL_DIR)/compare
METAL_COMPARE_TEST  := $(METAL_DIR)/compare_test
TIMING_TOOL         ?= sta -no_splash

.PHONY: metal-timing-compare metal-timing-selftest

# ============================================================================
# Timing trace between two releases of the top
# ============================================================================
# Each sign-off corner reads the cell Liberty that sign-off reads there, the
# flow platform's, and the partition view of the flow corner beside it. The
# kit's later revision gives every input pin a capacitance range, whose upper
# end the timer takes on late paths and lower end on early ones, which put
# its slack up to 0.21 ns below sign-off's. The trace fails on any Liberty
# file that the sign-off run did not read, and on a traced slack that does
# not agree with sign-off's.
TRACE_CELL_LIB_DIR ?= $(PLATFORM_DIR)/lib
TRACE_CORNERS      := slow_1p08V_125C:slow typ_1p20V_25C:typical fast_1p32V_m40C:fast
TRACE_MODES        := func shift capture

trace_corner = $(word 1,$(subst :, ,$(1)))
trace_view   = $(word 2,$(subst :, ,$(1)))

# $(1) top, $(2) its routed netlist, $(3) partition views up to the corner
# suffix, $(4) nets of the change, $(5) names of the two releases
trace_timing_args = --netlist $(2) --design $(1) --releases $(5) \
    $(foreach mode,$(TRACE_MODES),--sdc $(mode)=constraints/$(1).$(mode).sdc) \
    $(foreach pair,$(TRACE_CORNERS),\
        --liberty $(call trace_corner,$(pair))=$(TRACE_CELL_LIB_DIR)/sg13g2_stdcell_$(call trace_corner,$(pair)).lib \
        $(foreach view,$(3),--liberty $(call trace_corner,$(pair))=$(view)_$(call trace_view,$(pair)).lib)) \
    --timer "$(TIMING_TOOL)" --script eco/trace_paths.tcl --change-nets $(4)

# $(1) earlier sign-off run, $(2) later one, $(3) arguments as above,
# $(4) output folder
define trace_timing_compare
	@mkdir -p $(4)
	@$(PYTHON) eco/trace_timing.py --before $(1) --after $(2) $(3) --work $(4)/timer \
	    --nets $(4)/changed_nets.tsv > $(4)/timing.txt; status=$$?; cat $(4)/timing.txt; exit $$status
endef

# $(1) later sign-off run, $(2) scratch folder, $(3) arguments as above,
# $(4) nets of the change
define trace_timing_selftest
	@$(PYTHON) tests/cases/eco/metal_timing_selftest.py --run $(1) --scratch $(2) --change-nets $(4) \
	    --foreign-liberty slow_1p08V_125C=$(KIT_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	    -- $(3)
endef

# ============================================================================
# Release 1.3
# ============================================================================
METAL_TIMING_BEFORE  ?= $(SIGNOFF_OUT)/fayette_core_eco
METAL_TIMING_AFTER   ?= $(SIGNOFF_OUT)/fayette_core_metal
METAL_TIMING_NETLIST ?= $(METAL_TOP)/final/13_final.v
METAL_TIMING_VIEWS   ?= $(ECO_DIR)/beacon_group/views/beacon_group
METAL_TIMING_NETS    ?= $(METAL_STAGE).nets

METAL_TRACE_ARGS = $(call trace_timing_args,fayette_core,$(METAL_TIMING_NETLIST),$(METAL_TIMING_VIEWS),\
                       $(METAL_TIMING_NETS),1.2 1.3)

# Every fall of more than 10 ps must have a net on its path whose extraction
# changed between the two sign-off runs
metal-timing-compare:
	$(call trace_timing_compare,$(METAL_TIMING_BEFORE),$(METAL_TIMING_AFTER),$(METAL_TRACE_ARGS),$(METAL_COMPARE))

# Release 1.3 against itself and doctored copies of its run, each of which
# must end as the case says
metal-timing-selftest:
	$(call trace_timing_selftest,$(METAL_TIMING_AFTER),$(METAL_COMPARE_TEST),$(METAL_TRACE_ARGS),$(METAL_TIMING_NETS))
