# ============================================================================
# handoff.mk : hand-off views, constraints and their checks
# ============================================================================

ifndef PNR_TOOL
include tools/tools.mk
endif

HANDOFF_DIR  ?= $(BUILD_DIR)/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_PART := $(HANDOFF_DIR)/beacon_group
HANDOFF_TOP  := $(HANDOFF_DIR)/fayette_core

HANDOFF_LEVELS  := beacon_group fayette_core
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES   := func shift

# Routed database of each level, with the netlist written beside it
beacon_group_ROUTED := $(BUILD_DIR)/beacon_group/final/14_final
fayette_core_ROUTED := $(BUILD_DIR)/fayette_core/final/13_final

# ----------------------------------------------------------------------------
# Kit timing views of each corner
# ----------------------------------------------------------------------------
# The kit has no memory view at -40 C, so the fast corner takes the -55 C one
HANDOFF_MEMORIES       := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
HANDOFF_CELL_slow      := slow_1p08V_125C
HANDOFF_CELL_typical   := typ_1p20V_25C
HANDOFF_CELL_fast      := fast_1p32V_m40C
HANDOFF_MEMORY_slow    := slow_1p08V_125C
HANDOFF_MEMORY_typical := typ_1p20V_25C
HANDOFF_MEMORY_fast    := fast_1p32V_m55C

handoff_kit_libs = $(KIT_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_$(HANDOFF_CELL_$(1)).lib \
                   $(foreach memory,$(HANDOFF_MEMORIES),$(KIT_DIR)/sg13g2_sram/lib/$(memory)_$(HANDOFF_MEMORY_$(1)).lib)

# Scripts and settings that a session of the level reads
HANDOFF_LEVEL_COMMON = $(LATE_COMMON) $(FLOW_DIR)/$(1)/settings.tcl $(wildcard $(FLOW_DIR)/$(1)/corners.tcl)

# Session environment of the flow scripts
HANDOFF_SESSION = FLOW_DIR=$(FLOW_DIR) KIT_DIR=$(KIT_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
                  EXTRA_LEFS= EXTRA_LIBS= PARTITION_VIEW_DIR=$(HANDOFF_PART)

# ============================================================================
# GDS, netlists and abstracts
# ============================================================================
# The top's GDS already holds the routed partition's layout
$(HANDOFF_PART)/beacon_group.gds: $(PARTITION_BUILD)/final/beacon_group.gds
$(HANDOFF_TOP)/fayette_core.gds: $(TOP_BUILD)/final/fayette_core.gds
$(HANDOFF_PART)/beacon_group.lef: $(PARTITION_BUILD)/views/beacon_group.lef
$(HANDOFF_TOP)/fayette_core.lef: $(TOP_BUILD)/views/fayette_core.lef

$(HANDOFF_PART)/beacon_group.gds $(HANDOFF_TOP)/fayette_core.gds \
$(HANDOFF_PART)/beacon_group.lef $(HANDOFF_TOP)/fayette_core.lef:
	@mkdir -p $(@D)
	cp $< $@

# The final stage writes its netlist beside the database
$(HANDOFF_PART)/beacon_group.v: $(beacon_group_ROUTED).odb
	@mkdir -p $(@D)
	cp $(beacon_group_ROUTED).v $@

$(HANDOFF_TOP)/fayette_core.v: $(fayette_core_ROUTED).odb
	@mkdir -p $(@D)
	cp $(fayette_core_ROUTED).v $@

# ============================================================================
# Parasitics and timing views
# ============================================================================
# The final stage of each level writes one SPEF a corner, and the flow writes
# each timing view from the SPEF of its corner, so both are handed off as
# the flow made them
# $(1) level, $(2) corner
define HANDOFF_CORNER
$(HANDOFF_DIR)/$(1)/$(1)_$(2).spef: $($(1)_ROUTED).odb
	@mkdir -p $$(@D)
	cp $($(1)_ROUTED)_$(2).spef $$@

$(HANDOFF_DIR)/$(1)/$(1)_$(2).lib: $(BUILD_DIR)/$(1)/views/$(1)_$(2).lib
	@mkdir -p $$(@D)
	cp $$< $$@
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),\
    $(eval $(call HANDOFF_CORNER,$(level),$(corner)))))

# ============================================================================
# Constraints
# ============================================================================
# The constraints that the level was closed and signed off with, written out
# with every port budget as a number against a named register
# $(1) level, $(2) mode
define HANDOFF_SDC
$(HANDOFF_DIR)/$(1)/$(1).$(2).sdc: $($(1)_ROUTED).odb \
        $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$(corner).spef) \
        $(if $(filter fayette_core,$(1)),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_PART)/beacon_group_$(corner).lib)) \
        $(FLOW_DIR)/handoff/constraints.tcl $(HANDOFF_LEVEL_COMMON) $(CONSTRAINTS)
	@mkdir -p $(HANDOFF_WORK)/$(1)
	@echo "$(1): hand-off constraints $(2)"
	@DESIGN=$(1) $(HANDOFF_SESSION) SDC_FILE=constraints/$(1).$(2).sdc SDC_OUT=$$@ \
	 STAGE_IN=$($(1)_ROUTED).odb STAGE_OUT=$(HANDOFF_WORK)/$(1)/sdc_$(2) SPEF_PREFIX=$(HANDOFF_DIR)/$(1)/$(1) \
	 $(PNR_TOOL) -exit -no_init $(FLOW_DIR)/handoff/constraints.tcl > $(HANDOFF_WORK)/$(1)/sdc_$(2).log 2>&1 \
	 || { tail -n 30 $(HANDOFF_WORK)/$(1)/sdc_$(2).log; exit 1; }
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),\
    $(eval $(call HANDOFF_SDC,$(level),$(mode)))))

# ============================================================================
# Constraint check
# ============================================================================
# Each hand-off SDC read with the hand-off netlist at the slow corner, the
# top with the partition's view. A name that matches nothing or an endpoint
# without a constraint fails it.
CHECK_HANDOFF_SDC := scripts/check_handoff_sdc.tcl
HANDOFF_SDC_CHECK := $(HANDOFF_WORK)/sdc_check

beacon_group_CHECK_LIBS = $(call handoff_kit_libs,slow)
fayette_core_CHECK_LIBS = $(call handoff_kit_libs,slow) $(HANDOFF_PART)/beacon_group_slow.lib

# $(1) level, $(2) mode
define HANDOFF_SDC_CHECK_RULE
$(HANDOFF_SDC_CHECK)/$(1).$(2).rpt: $(HANDOFF_DIR)/$(1)/$(1).$(2).sdc $(HANDOFF_DIR)/$(1)/$(1).v \
        $(CHECK_HANDOFF_SDC) $(if $(filter fayette_core,$(1)),$(HANDOFF_PART)/beacon_group_slow.lib)
	@mkdir -p $$(@D)
	@CHECK_NAME="hand-off SDC $(1).$(2)" DESIGN=$(1) NETLIST=$(HANDOFF_DIR)/$(1)/$(1).v \
	 SDC_FILE=$(HANDOFF_DIR)/$(1)/$(1).$(2).sdc LIBERTY_FILES="$($(1)_CHECK_LIBS)" REPORT=$$(basename $$@) \
	 $(PNR_TOOL) -exit -no_init $(CHECK_HANDOFF_SDC) > $$@.log 2>&1; \
	 status=$$$$?; grep -e '^PASS ' -e '^FAIL ' -e '^hand-off SDC' $$@.log > $$@.part; \
	 cat $$@.part; [ $$$$status -eq 0 ] && tail -n 1 $$@.part | grep -q ': PASS$$$$' || exit 1
	@mv $$@.part $$@
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),\
    $(eval $(call HANDOFF_SDC_CHECK_RULE,$(level),$(mode)))))

HANDOFF_SDC_REPORTS := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),\
                           $(HANDOFF_SDC_CHECK)/$(level).$(mode).rpt))

check-handoff-sdc: $(HANDOFF_SDC_REPORTS)

# The good cases must pass and each other case fail for the reason named,
# the constraint check first and then the accuracy report
HANDOFF_SDC_CASES      := tests/cases/handoff
HANDOFF_ACCURACY_CASES := tests/cases/handoff/accuracy
HANDOFF_CASE_DIR       := $(BUILD_DIR)/handoff_selftest
HANDOFF_CASE_LOG       := $(HANDOFF_CASE_DIR)/case.log

check-handoff-selftest:
	@mkdir -p $(HANDOFF_CASE_DIR)
	@grep -v -e '^#' -e '^$$' $(HANDOFF_SDC_CASES)/cases.txt | while read -r sdc expected; do \
	    CHECK_NAME="case $$sdc" DESIGN=case_block NETLIST=$(HANDOFF_SDC_CASES)/case_block.v \
	    SDC_FILE=$(HANDOFF_SDC_CASES)/$$sdc LIBERTY_FILES="$(call handoff_kit_libs,slow)" \
	    REPORT=$(HANDOFF_CASE_DIR)/case \
	    $(PNR_TOOL) -exit -no_init $(CHECK_HANDOFF_SDC) > $(HANDOFF_CASE_LOG) 2>&1; \
	    status=$$?; \
	    if [ "$$expected" = PASS ]; then \
	        [ $$status -eq 0 ] && tail -n 1 $(HANDOFF_CASE_LOG) | grep -q ': PASS$$' \
	            || { cat $(HANDOFF_CASE_LOG); exit 1; }; \
	    else \
	        [ $$status -ne 0 ] && grep -q "^FAIL $$expected " $(HANDOFF_CASE_LOG) \
	            || { echo "$$sdc did not fail on $$expected"; cat $(HANDOFF_CASE_LOG); exit 1; }; \
	    fi; \
	    printf '%-20s %s\n' $$sdc "$$(grep -m1 '^FAIL' $(HANDOFF_CASE_LOG) || tail -n 1 $(HANDOFF_CASE_LOG))"; \
	done
	@grep -v -e '^#' -e '^$$' $(HANDOFF_ACCURACY_CASES)/cases.txt | while read -r flat views expected; do \
	    $(PYTHON) scripts/handoff_accuracy.py --flat $(HANDOFF_ACCURACY_CASES)/$$flat \
	        --views $(HANDOFF_ACCURACY_CASES)/$$views --session func_slow \
	        --output $(HANDOFF_CASE_DIR)/accuracy.rst > $(HANDOFF_CASE_LOG) 2>&1; \
	    status=$$?; \
	    if [ "$$expected" = PASS ]; then \
	        [ $$status -eq 0 ] || { cat $(HANDOFF_CASE_LOG); exit 1; }; \
	    else \
	        [ $$status -ne 0 ] && grep -q "^FAIL .*$$expected" $(HANDOFF_CASE_LOG) \
	            || { echo "$$flat with $$views did not fail with $$expected"; cat $(HANDOFF_CASE_LOG); exit 1; }; \
	    fi; \
	    printf '%-20s %s\n' "$$flat $$views" "$$(grep -m1 '^FAIL' $(HANDOFF_CASE_LOG) || tail -n 1 $(HANDOFF_CASE_LOG))"; \
	done

.PHONY: check-handoff-sdc check-handoff-selftest

# ============================================================================
# Accuracy of the partition's views
# ============================================================================
# The top timed at every corner and mode twice: with the partitions as their
# hand-off views, and flat with both netlists and each partition annotated
# from the partition's own parasitics. Both read the hand-off constraints.
HANDOFF_PARTITIONS ?= u_group0 u_group1 u_group2 u_group3
HANDOFF_CLOCK_PINS := clk_core
HANDOFF_ACCURACY   := $(HANDOFF_WORK)/accuracy

# $(1) mode, $(2) corner
define HANDOFF_TIMING
$(HANDOFF_ACCURACY)/flat/$(1)_$(2).fig: $(HANDOFF_PART)/beacon_group.v $(HANDOFF_PART)/beacon_group_$(2).spef \
        $(HANDOFF_TOP)/fayette_core.v $(HANDOFF_TOP)/fayette_core_$(2).spef $(HANDOFF_TOP)/fayette_core.$(1).sdc \
        $(FLOW_DIR)/handoff/timing_flat.tcl $(FLOW_DIR)/handoff/boundary.tcl $(FLOW_DIR)/checks/flat_link.tcl
	@mkdir -p $$(@D)
	@rm -f $$@
	@echo "fayette_core: flat timing $(1) $(2)"
	@LIBERTY_FILES="$(call handoff_kit_libs,$(2))" TOP_DESIGN=fayette_core \
	 PARTITION_NETLIST=$(HANDOFF_PART)/beacon_group.v PARTITION_SPEF=$(HANDOFF_PART)/beacon_group_$(2).spef \
	 PARTITION_INSTANCES="$(HANDOFF_PARTITIONS)" CLOCK_PINS="$(HANDOFF_CLOCK_PINS)" \
	 TOP_NETLIST=$(HANDOFF_TOP)/fayette_core.v TOP_SPEF=$(HANDOFF_TOP)/fayette_core_$(2).spef \
	 SDC_FILE=$(HANDOFF_TOP)/fayette_core.$(1).sdc FIGURES=$$@ PATH_REPORT=$$(basename $$@).rpt \
	 $(PNR_TOOL) -exit -no_init $(FLOW_DIR)/handoff/timing_flat.tcl > $$(basename $$@).log 2>&1 \
	 || { tail -n 20 $$(basename $$@).log; exit 1; }

$(HANDOFF_ACCURACY)/views/$(1)_$(2).fig: $(HANDOFF_PART)/beacon_group_$(2).lib \
        $(HANDOFF_TOP)/fayette_core.v $(HANDOFF_TOP)/fayette_core_$(2).spef $(HANDOFF_TOP)/fayette_core.$(1).sdc \
        $(FLOW_DIR)/handoff/timing_views.tcl $(FLOW_DIR)/handoff/boundary.tcl
	@mkdir -p $$(@D)
	@rm -f $$@
	@echo "fayette_core: timing through views $(1) $(2)"
	@LIBERTY_FILES="$(call handoff_kit_libs,$(2)) $(HANDOFF_PART)/beacon_group_$(2).lib" TOP_DESIGN=fayette_core \
	 PARTITION_INSTANCES="$(HANDOFF_PARTITIONS)" CLOCK_PINS="$(HANDOFF_CLOCK_PINS)" \
	 TOP_NETLIST=$(HANDOFF_TOP)/fayette_core.v TOP_SPEF=$(HANDOFF_TOP)/fayette_core_$(2).spef \
	 SDC_FILE=$(HANDOFF_TOP)/fayette_core.$(1).sdc FIGURES=$$@ PATH_REPORT=$$(basename $$@).rpt \
	 $(PNR_TOOL) -exit -no_init $(FLOW_DIR)/handoff/timing_views.tcl > $$(basename $$@).log 2>&1 \
	 || { tail -n 20 $$(basename $$@).log; exit 1; }
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
    $(eval $(call HANDOFF_TIMING,$(mode),$(corner)))))

HANDOFF_SESSIONS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))

$(HANDOFF_DIR)/views_accuracy.rst: $(foreach session,$(HANDOFF_SESSIONS),\
        $(HANDOFF_ACCURACY)/flat/$(session).fig $(HANDOFF_ACCURACY)/views/$(session).fig) \
        scripts/handoff_accuracy.py
	$(PYTHON) scripts/handoff_accuracy.py --flat $(HANDOFF_ACCURACY)/flat --views $(HANDOFF_ACCURACY)/views \
	    $(addprefix --session ,$(HANDOFF_SESSIONS)) --output $@

handoff-accuracy: $(HANDOFF_DIR)/views_accuracy.rst

.PHONY: handoff-accuracy

# ============================================================================
# Files handed off, and their manifest
# ============================================================================
HANDOFF_FILES := $(foreach level,$(HANDOFF_LEVELS),\
                     $(HANDOFF_DIR)/$(level)/$(level).gds $(HANDOFF_DIR)/$(level)/$(level).v \
                     $(HANDOFF_DIR)/$(level)/$(level).lef \
                     $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(level)/$(level)_$(corner).lib \
                         $(HANDOFF_DIR)/$(level)/$(level)_$(corner).spef) \
                     $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(level)/$(level).$(mode).sdc)) \
                 $(HANDOFF_DIR)/runs.rst $(HANDOFF_DIR)/views_accuracy.rst

$(HANDOFF_DIR)/runs.rst: runs/README.rst
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/MANIFEST.rst: $(HANDOFF_FILES) $(HANDOFF_SDC_REPORTS) scripts/handoff_manifest.py
	$(PYTHON) scripts/handoff_manifest.py --root $(HANDOFF_DIR) --output $@ $(HANDOFF_FILES)
