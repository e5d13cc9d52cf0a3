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
HANDOFF_MODES   ?= func shift capture

# Constraints of each mode. A level's timing views are written from its
# sign-off extraction, unless a folder of views is named here to be copied.
HANDOFF_CONSTRAINTS ?= constraints
beacon_group_VIEWS  ?=
fayette_core_VIEWS  ?=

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

# Sign-off runs of both levels, whose extraction the hand-off takes. Sign-off
# names each corner's parasitics after the cells' corner.
HANDOFF_SIGNOFF_PART ?= $(BUILD_DIR)/signoff/beacon_group
HANDOFF_SIGNOFF_TOP  ?= $(BUILD_DIR)/signoff/fayette_core
beacon_group_SIGNOFF := PART
fayette_core_SIGNOFF := TOP

handoff_signoff_spef = $(HANDOFF_SIGNOFF_$(1))/parasitics/$(HANDOFF_CELL_$(2)).spef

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
# The parasitics are those of sign-off's extraction, which the flow's own
# differs from (by a third on the partition's clock port net). Each timing
# view is written from them in a session of its own corner: the partition's
# from its routed database, the top's from both levels' netlists, read flat.
# $(1) corner
define HANDOFF_VIEWS
$(HANDOFF_PART)/beacon_group_$(1).lib: $(beacon_group_ROUTED).odb $(HANDOFF_PART)/beacon_group_$(1).spef \
        $(FLOW_DIR)/common/views.tcl $(call HANDOFF_LEVEL_COMMON,beacon_group) $(HANDOFF_CONSTRAINTS)/beacon_group.func.sdc
	@mkdir -p $$(@D) $(HANDOFF_WORK)/beacon_group
	@echo "beacon_group: hand-off view $(1)"
	@DESIGN=beacon_group $(HANDOFF_SESSION) LAYOUT_OPTIONS=$(LAYOUT_OPTIONS) \
	 SDC_FILE=$(HANDOFF_CONSTRAINTS)/beacon_group.func.sdc VIEW_CORNER=$(1) VIEW_FILE=$$@ \
	 STAGE_IN=$(beacon_group_ROUTED).odb STAGE_OUT=$(HANDOFF_WORK)/beacon_group/view_$(1) \
	 SPEF_FILE=$(HANDOFF_PART)/beacon_group_$(1).spef \
	 $(PNR_TOOL) -exit -no_init $(FLOW_DIR)/common/views.tcl > $(HANDOFF_WORK)/beacon_group/view_$(1).log 2>&1 \
	 || { tail -n 30 $(HANDOFF_WORK)/beacon_group/view_$(1).log; exit 1; }

$(HANDOFF_TOP)/fayette_core_$(1).lib: $(fayette_core_ROUTED).odb \
        $(HANDOFF_SIGNOFF_TOP)/layout/final.v $(HANDOFF_SIGNOFF_PART)/layout/final.v \
        $(HANDOFF_TOP)/fayette_core_$(1).spef $(HANDOFF_PART)/beacon_group_$(1).spef \
        $(FLOW_DIR)/common/views.tcl $(call HANDOFF_LEVEL_COMMON,fayette_core) $(FLOW_DIR)/beacon_group/settings.tcl \
        $(HANDOFF_CONSTRAINTS)/fayette_core.func.sdc
	@mkdir -p $$(@D) $(HANDOFF_WORK)/fayette_core
	@echo "fayette_core: hand-off view $(1)"
	@DESIGN=fayette_core $(HANDOFF_SESSION) LAYOUT_OPTIONS=$(LAYOUT_OPTIONS) \
	 SDC_FILE=$(HANDOFF_CONSTRAINTS)/fayette_core.func.sdc VIEW_CORNER=$(1) VIEW_FILE=$$@ \
	 STAGE_IN=$(fayette_core_ROUTED).odb STAGE_OUT=$(HANDOFF_WORK)/fayette_core/view_$(1) \
	 NETLIST=$(HANDOFF_SIGNOFF_TOP)/layout/final.v SPEF_FILE=$(HANDOFF_TOP)/fayette_core_$(1).spef \
	 PARTITION_NETLIST=$(HANDOFF_SIGNOFF_PART)/layout/final.v PARTITION_SPEF=$(HANDOFF_PART)/beacon_group_$(1).spef \
	 $(PNR_TOOL) -exit -no_init $(FLOW_DIR)/common/views.tcl > $(HANDOFF_WORK)/fayette_core/view_$(1).log 2>&1 \
	 || { tail -n 30 $(HANDOFF_WORK)/fayette_core/view_$(1).log; exit 1; }
endef

# $(1) level, $(2) corner
define HANDOFF_CORNER
$(HANDOFF_DIR)/$(1)/$(1)_$(2).spef: $(call handoff_signoff_spef,$($(1)_SIGNOFF),$(2))
	@mkdir -p $$(@D)
	cp $$< $$@

ifneq ($($(1)_VIEWS),)
$(HANDOFF_DIR)/$(1)/$(1)_$(2).lib: $($(1)_VIEWS)/$(1)_$(2).lib
	@mkdir -p $$(@D)
	cp $$< $$@
endif
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),\
    $(eval $(call HANDOFF_CORNER,$(level),$(corner)))))

ifeq ($(beacon_group_VIEWS)$(fayette_core_VIEWS),)
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call HANDOFF_VIEWS,$(corner))))
else ifeq ($(beacon_group_VIEWS),)
$(error name the views of both levels to copy, or of neither)
else ifeq ($(fayette_core_VIEWS),)
$(error name the views of both levels to copy, or of neither)
endif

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
        $(FLOW_DIR)/handoff/constraints.tcl $(HANDOFF_LEVEL_COMMON) $(wildcard $(HANDOFF_CONSTRAINTS)/*.sdc)
	@mkdir -p $(HANDOFF_WORK)/$(1)
	@echo "$(1): hand-off constraints $(2)"
	@DESIGN=$(1) $(HANDOFF_SESSION) SDC_FILE=$(HANDOFF_CONSTRAINTS)/$(1).$(2).sdc SDC_OUT=$$@ \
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
	@grep -v -e '^#' -e '^$$' $(HANDOFF_ACCURACY_CASES)/cases.txt | while read -r flat views session expected; do \
	    $(PYTHON) scripts/handoff_accuracy.py --bound $(HANDOFF_BOUND) \
	        --level beacon_group $(HANDOFF_ACCURACY_CASES)/$$flat $(HANDOFF_ACCURACY_CASES)/$$views \
	        --session $$session --output $(HANDOFF_CASE_DIR)/accuracy.rst > $(HANDOFF_CASE_LOG) 2>&1; \
	    status=$$?; \
	    if [ "$$expected" = PASS ]; then \
	        [ $$status -eq 0 ] || { cat $(HANDOFF_CASE_LOG); exit 1; }; \
	    else \
	        [ $$status -ne 0 ] && grep -q "^FAIL .*$$expected" $(HANDOFF_CASE_LOG) \
	            || { echo "$$flat with $$views did not fail with $$expected"; cat $(HANDOFF_CASE_LOG); exit 1; }; \
	    fi; \
	    printf '%-28s %s\n' "$$flat $$views" "$$(grep -m1 "^FAIL .*$$expected" $(HANDOFF_CASE_LOG) || tail -n 1 $(HANDOFF_CASE_LOG))"; \
	done

.PHONY: check-handoff-sdc check-handoff-selftest

# ============================================================================
# Accuracy of the timing views
# ============================================================================
# Each level timed in every mode at every corner twice, through the hand-off
# views and flat. The flat sessions read the routed netlists and the
# parasitics of both levels' sign-off runs, each partition instance
# annotated from the partition's own. The partition is judged in the top,
# both sessions reading the top's hand-off constraints. The top is judged at
# its ports, alone in a wrapper through its own view, against the flat top,
# both with the budgets of its mode's constraints counted from the clock
# edge at the ports.
HANDOFF_PARTITIONS ?= u_group0 u_group1 u_group2 u_group3
HANDOFF_ACCURACY   := $(HANDOFF_WORK)/accuracy
HANDOFF_BOUND      := 0.010

# Flat session of both levels' sign-off layouts
# $(1) corner, $(2) constraints, $(3) boundary instances, $(4) clock pins
define handoff_flat_session
@mkdir -p $(@D)
@rm -f $@
@LIBERTY_FILES="$(call handoff_kit_libs,$(1))" TOP_DESIGN=fayette_core \
 PARTITION_NETLIST=$(HANDOFF_SIGNOFF_PART)/layout/final.v PARTITION_SPEF=$(call handoff_signoff_spef,PART,$(1)) \
 PARTITION_INSTANCES="$(HANDOFF_PARTITIONS)" BOUNDARY_INSTANCES="$(3)" CLOCK_PINS="$(4)" \
 TOP_NETLIST=$(HANDOFF_SIGNOFF_TOP)/layout/final.v TOP_SPEF=$(call handoff_signoff_spef,TOP,$(1)) \
 $(2) FIGURES=$@ PATH_REPORT=$(basename $@).rpt \
 $(PNR_TOOL) -exit -no_init $(FLOW_DIR)/handoff/timing_flat.tcl > $(basename $@).log 2>&1 \
 || { tail -n 20 $(basename $@).log; exit 1; }
endef

HANDOFF_FLAT_INPUTS = $(HANDOFF_SIGNOFF_PART)/layout/final.v $(call handoff_signoff_spef,PART,$(1)) \
                      $(HANDOFF_SIGNOFF_TOP)/layout/final.v $(call handoff_signoff_spef,TOP,$(1)) \
                      $(FLOW_DIR)/handoff/timing_flat.tcl $(FLOW_DIR)/handoff/boundary.tcl \
                      $(FLOW_DIR)/checks/flat_link.tcl

HANDOFF_TOP_CLOCKS := clk_core clk_host clk_apb

# $(1) mode, $(2) corner
define HANDOFF_TIMING
$(HANDOFF_ACCURACY)/beacon_group/flat/$(1)_$(2).fig: $(call HANDOFF_FLAT_INPUTS,$(2)) \
        $(HANDOFF_TOP)/fayette_core.$(1).sdc
	@echo "beacon_group: flat timing $(1) $(2)"
	$$(call handoff_flat_session,$(2),SDC_FILE=$(HANDOFF_TOP)/fayette_core.$(1).sdc,$(HANDOFF_PARTITIONS),clk_core)

$(HANDOFF_ACCURACY)/beacon_group/views/$(1)_$(2).fig: $(HANDOFF_PART)/beacon_group_$(2).lib \
        $(HANDOFF_SIGNOFF_TOP)/layout/final.v $(call handoff_signoff_spef,TOP,$(2)) $(HANDOFF_TOP)/fayette_core.$(1).sdc \
        $(FLOW_DIR)/handoff/timing_views.tcl $(FLOW_DIR)/handoff/boundary.tcl
	@mkdir -p $$(@D)
	@rm -f $$@
	@echo "beacon_group: timing through views $(1) $(2)"
	@LIBERTY_FILES="$(call handoff_kit_libs,$(2)) $(HANDOFF_PART)/beacon_group_$(2).lib" TOP_DESIGN=fayette_core \
	 BOUNDARY_INSTANCES="$(HANDOFF_PARTITIONS)" CLOCK_PINS=clk_core \
	 TOP_NETLIST=$(HANDOFF_SIGNOFF_TOP)/layout/final.v TOP_SPEF=$(call handoff_signoff_spef,TOP,$(2)) \
	 SDC_FILE=$(HANDOFF_TOP)/fayette_core.$(1).sdc FIGURES=$$@ PATH_REPORT=$$(basename $$@).rpt \
	 $(PNR_TOOL) -exit -no_init $(FLOW_DIR)/handoff/timing_views.tcl > $$(basename $$@).log 2>&1 \
	 || { tail -n 20 $$(basename $$@).log; exit 1; }

$(HANDOFF_ACCURACY)/fayette_core/flat/$(1)_$(2).fig: $(call HANDOFF_FLAT_INPUTS,$(2)) \
        $(FLOW_DIR)/handoff/port_budgets.tcl $(wildcard $(HANDOFF_CONSTRAINTS)/*.sdc)
	@echo "fayette_core: flat timing $(1) $(2)"
	$$(call handoff_flat_session,$(2),SDC_FILE=$(FLOW_DIR)/handoff/port_budgets.tcl MODE_SDC=$(HANDOFF_CONSTRAINTS)/fayette_core.$(1).sdc,.,$(HANDOFF_TOP_CLOCKS))

$(HANDOFF_ACCURACY)/fayette_core/views/$(1)_$(2).fig: $(HANDOFF_TOP)/fayette_core_$(2).lib \
        $(FLOW_DIR)/handoff/port_budgets.tcl $(wildcard $(HANDOFF_CONSTRAINTS)/*.sdc) \
        $(FLOW_DIR)/handoff/timing_views.tcl $(FLOW_DIR)/handoff/boundary.tcl
	@mkdir -p $$(@D)
	@rm -f $$@
	@echo "fayette_core: timing through its view $(1) $(2)"
	@LIBERTY_FILES="$(call handoff_kit_libs,$(2)) $(HANDOFF_TOP)/fayette_core_$(2).lib" \
	 TOP_DESIGN=fayette_core_wrapper TOP_NETLIST= TOP_SPEF= WRAPPER_CELL=fayette_core WRAPPER_INSTANCE=u_top \
	 BOUNDARY_INSTANCES=u_top BOUNDARY_STRIP=u_top/ CLOCK_PINS="$(HANDOFF_TOP_CLOCKS)" \
	 SDC_FILE=$(FLOW_DIR)/handoff/port_budgets.tcl MODE_SDC=$(HANDOFF_CONSTRAINTS)/fayette_core.$(1).sdc \
	 FIGURES=$$@ PATH_REPORT=$$(basename $$@).rpt \
	 $(PNR_TOOL) -exit -no_init $(FLOW_DIR)/handoff/timing_views.tcl > $$(basename $$@).log 2>&1 \
	 || { tail -n 20 $$(basename $$@).log; exit 1; }
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
    $(eval $(call HANDOFF_TIMING,$(mode),$(corner)))))

HANDOFF_SESSIONS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))
HANDOFF_FIGURES  := $(foreach level,$(HANDOFF_LEVELS),$(foreach side,flat views,\
                        $(foreach session,$(HANDOFF_SESSIONS),$(HANDOFF_ACCURACY)/$(level)/$(side)/$(session).fig)))

# The report of a failed comparison stays in the work folder
$(HANDOFF_DIR)/views_accuracy.rst: $(HANDOFF_FIGURES) scripts/handoff_accuracy.py scripts/check_lines.py
	$(PYTHON) scripts/handoff_accuracy.py --bound $(HANDOFF_BOUND) \
	    $(foreach level,$(HANDOFF_LEVELS),--level $(level) $(HANDOFF_ACCURACY)/$(level)/flat $(HANDOFF_ACCURACY)/$(level)/views) \
	    $(addprefix --session ,$(HANDOFF_SESSIONS)) --output $(HANDOFF_ACCURACY)/views_accuracy.rst
	cp $(HANDOFF_ACCURACY)/views_accuracy.rst $@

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
