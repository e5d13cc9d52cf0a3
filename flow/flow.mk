# ============================================================================
# flow.mk : floorplan and placement stages of both levels
# ============================================================================

ifndef PNR_TOOL
include tools/tools.mk
endif

FLOW_DIR     ?= flow
BUILD_DIR    ?= build
KIT_DIR      ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
PICTURE_TOOL ?= openroad
PYTHON       ?= python3

BEACON_GROUP_NETLIST ?= $(BUILD_DIR)/beacon_group/synth/beacon_group.v
BEACON_GROUP_SDC     ?= constraints/beacon_group.func.sdc
FAYETTE_CORE_NETLIST ?= $(BUILD_DIR)/fayette_core/synth/fayette_core.v
FAYETTE_CORE_SDC     ?= constraints/fayette_core.func.sdc

# ----------------------------------------------------------------------------
# Partition views that the top reads
# ----------------------------------------------------------------------------
# The placement-stage abstract serves a top that starts before the partition
# is routed. The top reads the routed partition's abstract and timing views.
PARTITION_LEF := $(BUILD_DIR)/beacon_group/place/beacon_group.lef
PARTITION_LIB := $(BUILD_DIR)/beacon_group/place/beacon_group_slow.lib
PARTITION_VIEW_DIR := $(BUILD_DIR)/beacon_group/views
PARTITION_VIEW_LEF := $(PARTITION_VIEW_DIR)/beacon_group.lef

beacon_group_EXTRA_LEFS :=
beacon_group_EXTRA_LIBS :=
fayette_core_EXTRA_LEFS := $(PARTITION_VIEW_LEF)
fayette_core_EXTRA_LIBS := $(PARTITION_VIEW_DIR)/beacon_group_slow.lib

beacon_group_NETLIST := $(BEACON_GROUP_NETLIST)
beacon_group_SDC     := $(BEACON_GROUP_SDC)
fayette_core_NETLIST := $(FAYETTE_CORE_NETLIST)
fayette_core_SDC     := $(FAYETTE_CORE_SDC)

FLOW_COMMON := $(FLOW_DIR)/common/open.tcl $(FLOW_DIR)/common/checks.tcl \
               $(FLOW_DIR)/common/settings.tcl

# ----------------------------------------------------------------------------
# One stage: reads the previous database, writes its own .odb and .def
# ----------------------------------------------------------------------------
# $(1) design, $(2) stage, $(3) number, $(4) folder, $(5) script, $(6) input
define STAGE
$(BUILD_DIR)/$(1)/$(4)/$(3)_$(2).odb: $(6) $(5) $(FLOW_COMMON) $(FLOW_DIR)/$(1)/settings.tcl \
        $$($(1)_SDC) $$($(1)_EXTRA_LEFS) $$($(1)_EXTRA_LIBS)
	@mkdir -p $$(@D)
	@echo "$(1): $(2)"
	@DESIGN=$(1) FLOW_DIR=$(FLOW_DIR) KIT_DIR=$(KIT_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	 NETLIST=$$($(1)_NETLIST) SDC_FILE=$$($(1)_SDC) \
	 EXTRA_LEFS="$$($(1)_EXTRA_LEFS)" EXTRA_LIBS="$$($(1)_EXTRA_LIBS)" \
	 STAGE_IN=$(6) STAGE_OUT=$(BUILD_DIR)/$(1)/$(4)/$(3)_$(2) \
	 $(PNR_TOOL) -exit -no_init $(5) > $(BUILD_DIR)/$(1)/$(4)/$(3)_$(2).log 2>&1 \
	 || { tail -n 30 $(BUILD_DIR)/$(1)/$(4)/$(3)_$(2).log; exit 1; }

$(2)-$(1): $(BUILD_DIR)/$(1)/$(4)/$(3)_$(2).odb
.PHONY: $(2)-$(1)
endef

# ----------------------------------------------------------------------------
# Stages of one level, through detailed placement
# ----------------------------------------------------------------------------
# $(1) design
define LEVEL
$(call STAGE,$(1),floorplan,1,floorplan,$(FLOW_DIR)/$(1)/floorplan.tcl,$$($(1)_NETLIST))
$(call STAGE,$(1),scan_swap,2,floorplan,$(FLOW_DIR)/common/scan_swap.tcl,$(BUILD_DIR)/$(1)/floorplan/1_floorplan.odb)
$(call STAGE,$(1),grid,3,floorplan,$(FLOW_DIR)/$(1)/grid.tcl,$(BUILD_DIR)/$(1)/floorplan/2_scan_swap.odb)
$(call STAGE,$(1),early_place,4,place,$(FLOW_DIR)/common/early_place.tcl,$$(or $$($(1)_PLACE_INPUT),$(BUILD_DIR)/$(1)/floorplan/3_grid.odb))
$(call STAGE,$(1),scan_stitch,5,place,$(FLOW_DIR)/common/scan_stitch.tcl,$(BUILD_DIR)/$(1)/place/4_early_place.odb)
$(call STAGE,$(1),global_place,6,place,$(FLOW_DIR)/common/global_place.tcl,$(BUILD_DIR)/$(1)/place/5_scan_stitch.odb)
$(call STAGE,$(1),resize,7,place,$(FLOW_DIR)/common/resize.tcl,$(BUILD_DIR)/$(1)/place/6_global_place.odb)
$(call STAGE,$(1),detail_place,8,place,$(FLOW_DIR)/common/detail_place.tcl,$(BUILD_DIR)/$(1)/place/7_resize.odb)

$(BUILD_DIR)/$(1)/place/$(1)_place.png: $(BUILD_DIR)/$(1)/place/8_detail_place.odb $(FLOW_DIR)/common/picture.tcl
	@DESIGN=$(1) FLOW_DIR=$(FLOW_DIR) KIT_DIR=$(KIT_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	 EXTRA_LEFS="$$($(1)_EXTRA_LEFS)" \
	 DEF_FILE=$(BUILD_DIR)/$(1)/place/8_detail_place.def IMAGE=$$@ QT_QPA_PLATFORM=offscreen \
	 $(PICTURE_TOOL) -no_init -exit $(FLOW_DIR)/common/picture.tcl > $$@.log 2>&1 \
	 || { tail -n 30 $$@.log; exit 1; }

place-$(1): $(BUILD_DIR)/$(1)/place/8_detail_place.odb $(BUILD_DIR)/$(1)/place/$(1)_place.png
.PHONY: place-$(1)
endef

$(eval $(call LEVEL,beacon_group))
$(eval $(call LEVEL,fayette_core))

# ----------------------------------------------------------------------------
# Partition abstract for the top
# ----------------------------------------------------------------------------
$(PARTITION_LEF) $(PARTITION_LIB) &: $(BUILD_DIR)/beacon_group/place/8_detail_place.odb \
        $(FLOW_DIR)/beacon_group/abstract.tcl
	@echo "beacon_group: abstract"
	@DESIGN=beacon_group FLOW_DIR=$(FLOW_DIR) KIT_DIR=$(KIT_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	 SDC_FILE=$(beacon_group_SDC) EXTRA_LEFS= EXTRA_LIBS= \
	 STAGE_IN=$(BUILD_DIR)/beacon_group/place/8_detail_place.odb \
	 STAGE_OUT=$(BUILD_DIR)/beacon_group/place/beacon_group \
	 $(PNR_TOOL) -exit -no_init $(FLOW_DIR)/beacon_group/abstract.tcl \
	 > $(BUILD_DIR)/beacon_group/place/beacon_group.abstract.log 2>&1 \
	 || { tail -n 30 $(BUILD_DIR)/beacon_group/place/beacon_group.abstract.log; exit 1; }

abstract-beacon_group: $(PARTITION_LEF) $(PARTITION_LIB)
.PHONY: abstract-beacon_group

# ----------------------------------------------------------------------------
# Floorplan and scan check of the placed levels
# ----------------------------------------------------------------------------
KIT_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
            $(KIT_DIR)/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
            $(KIT_DIR)/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
CHECK_FLOORPLAN := $(PYTHON) scripts/check_floorplan.py $(addprefix --lef ,$(KIT_LEFS)) \
                   --settings $(FLOW_DIR)/common/settings.tcl

check-floorplan-beacon_group: $(BUILD_DIR)/beacon_group/place/8_detail_place.odb
	$(CHECK_FLOORPLAN) --settings $(FLOW_DIR)/beacon_group/settings.tcl \
	    --def $(BUILD_DIR)/beacon_group/place/8_detail_place.def \
	    --floorplan-def $(BUILD_DIR)/beacon_group/floorplan/1_floorplan.def

check-floorplan-fayette_core: $(BUILD_DIR)/fayette_core/place/8_detail_place.odb
	$(CHECK_FLOORPLAN) --settings $(FLOW_DIR)/fayette_core/settings.tcl --lef $(PARTITION_VIEW_LEF) \
	    --def $(BUILD_DIR)/fayette_core/place/8_detail_place.def

# Each case must fail on its own check, and the good one pass
FLOORPLAN_CASES := tests/cases/floorplan
CASE_LOG        := $(BUILD_DIR)/beacon_group/check_floorplan/case.log
check-floorplan-selftest:
	@mkdir -p $(dir $(CASE_LOG))
	@grep -v -e '^#' -e '^$$' $(FLOORPLAN_CASES)/cases.txt | while read -r placed settings check; do \
	    $(CHECK_FLOORPLAN) --settings $(FLOORPLAN_CASES)/$$settings \
	        --def $(FLOORPLAN_CASES)/$$placed --floorplan-def $(FLOORPLAN_CASES)/$$placed \
	        > $(CASE_LOG) 2>&1; \
	    status=$$?; \
	    if [ $$check = none ]; then \
	        [ $$status -eq 0 ] || { cat $(CASE_LOG); exit 1; }; \
	    else \
	        [ $$status -ne 0 ] && grep -q "^FAIL $$check " $(CASE_LOG) \
	            || { echo "$$placed with $$settings did not fail $$check"; \
	                 cat $(CASE_LOG); exit 1; }; \
	    fi; \
	    printf '%-30s %-36s %s\n' $$placed $$settings "$$(grep -m1 '^FAIL' $(CASE_LOG) || echo PASS)"; \
	done

.PHONY: check-floorplan-beacon_group check-floorplan-fayette_core check-floorplan-selftest

# ============================================================================
# Clock tree, routing and hand-off of the partition
# ============================================================================
LAYOUT_OPTIONS ?= tools/layout_options.tcl
LATE_COMMON    := $(FLOW_COMMON) $(FLOW_DIR)/common/corners.tcl $(LAYOUT_OPTIONS)

# $(1) design, $(2) stage, $(3) number, $(4) folder, $(5) script, $(6) input
define LATE_STAGE
$(BUILD_DIR)/$(1)/$(4)/$(3)_$(2).odb: $(6) $(5) $(LATE_COMMON) $(FLOW_DIR)/$(1)/settings.tcl \
        $$($(1)_SDC)
	@mkdir -p $$(@D)
	@echo "$(1): $(2)"
	@DESIGN=$(1) FLOW_DIR=$(FLOW_DIR) KIT_DIR=$(KIT_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	 SDC_FILE=$$($(1)_SDC) EXTRA_LEFS= EXTRA_LIBS= LAYOUT_OPTIONS=$(LAYOUT_OPTIONS) \
	 STAGE_IN=$(6) STAGE_OUT=$(BUILD_DIR)/$(1)/$(4)/$(3)_$(2) \
	 $(PNR_TOOL) -exit -no_init $(5) > $(BUILD_DIR)/$(1)/$(4)/$(3)_$(2).log 2>&1 \
	 || { tail -n 30 $(BUILD_DIR)/$(1)/$(4)/$(3)_$(2).log; exit 1; }

$(2)-$(1): $(BUILD_DIR)/$(1)/$(4)/$(3)_$(2).odb
.PHONY: $(2)-$(1)
endef

PARTITION_BUILD := $(BUILD_DIR)/beacon_group

# A later release builds its tree with a script of its own and sows spare
# cells between the tree and its repair
PARTITION_CTS_SCRIPT   ?= $(FLOW_DIR)/common/cts.tcl
PARTITION_REPAIR_INPUT ?= $(PARTITION_BUILD)/cts/10_cts.odb

$(eval $(call LATE_STAGE,beacon_group,trunk,9,cts,$(FLOW_DIR)/beacon_group/trunk.tcl,$(PARTITION_BUILD)/place/8_detail_place.odb))
$(eval $(call LATE_STAGE,beacon_group,cts,10,cts,$(PARTITION_CTS_SCRIPT),$(PARTITION_BUILD)/cts/9_trunk.odb))
$(eval $(call LATE_STAGE,beacon_group,cts_repair,11,cts,$(FLOW_DIR)/common/cts_repair.tcl,$(PARTITION_REPAIR_INPUT)))
$(eval $(call LATE_STAGE,beacon_group,global_route,12,route,$(FLOW_DIR)/common/global_route.tcl,$(PARTITION_BUILD)/cts/11_cts_repair.odb))
$(eval $(call LATE_STAGE,beacon_group,detail_route,13,route,$(FLOW_DIR)/common/detail_route.tcl,$(PARTITION_BUILD)/route/12_global_route.odb))
$(eval $(call LATE_STAGE,beacon_group,eco,13_1,route,$(FLOW_DIR)/common/eco.tcl,$(PARTITION_BUILD)/route/13_detail_route.odb))
$(eval $(call LATE_STAGE,beacon_group,fill,13_2,route,$(FLOW_DIR)/common/fill.tcl,$(PARTITION_BUILD)/route/13_1_eco.odb))
$(eval $(call LATE_STAGE,beacon_group,final,14,final,$(FLOW_DIR)/common/final.tcl,$(PARTITION_BUILD)/route/13_2_fill.odb))

# The routed ECO and the final stage extract
$(PARTITION_BUILD)/route/13_1_eco.odb $(PARTITION_BUILD)/final/14_final.odb: $(FLOW_DIR)/common/parasitics.tcl
$(PARTITION_BUILD)/route/13_2_fill.odb: $(FLOW_DIR)/common/fill_rules.json

# ----------------------------------------------------------------------------
# Hand-off: GDS, abstract and one timing view for each corner
# ----------------------------------------------------------------------------
SRAM_DIR   := $(KIT_DIR)/sg13g2_sram
PARTITION_LEFS    := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
              $(SRAM_DIR)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
              $(SRAM_DIR)/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
PARTITION_GDS     := $(KIT_DIR)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
              $(SRAM_DIR)/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds \
              $(SRAM_DIR)/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds
LAYER_MAP  := $(KIT_DIR)/../libs.tech/klayout/tech/sg13g2.map
VIEW_CORNERS := slow typical fast

$(PARTITION_BUILD)/final/beacon_group.gds: $(PARTITION_BUILD)/final/14_final.odb $(FLOW_DIR)/common/stream_gds.py
	@echo "beacon_group: gds"
	@$(PYTHON) $(FLOW_DIR)/common/stream_gds.py --def $(PARTITION_BUILD)/final/14_final.def \
	    $(addprefix --lef ,$(PARTITION_LEFS)) $(addprefix --gds ,$(PARTITION_GDS)) --map $(LAYER_MAP) \
	    --top beacon_group --output $@ > $@.log 2>&1 || { cat $@.log; exit 1; }

# Each timing view reads the final stage's SPEF of its own corner
# $(1) corner or abstract, $(2) file
define VIEW
$(2): $(PARTITION_BUILD)/final/14_final.odb $(FLOW_DIR)/common/views.tcl $(LATE_COMMON) $(beacon_group_SDC)
	@mkdir -p $$(@D)
	@echo "beacon_group: view $(1)"
	@DESIGN=beacon_group FLOW_DIR=$(FLOW_DIR) KIT_DIR=$(KIT_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	 SDC_FILE=$(beacon_group_SDC) EXTRA_LEFS= EXTRA_LIBS= VIEW_CORNER=$(1) VIEW_FILE=$(2) \
	 STAGE_IN=$(PARTITION_BUILD)/final/14_final.odb STAGE_OUT=$(basename $(2)) SPEF_FILE=$(PARTITION_BUILD)/final/14_final_$(1).spef \
	 $(PNR_TOOL) -exit -no_init $(FLOW_DIR)/common/views.tcl > $(basename $(2)).log 2>&1 \
	 || { tail -n 30 $(basename $(2)).log; exit 1; }
endef

$(eval $(call VIEW,abstract,$(PARTITION_BUILD)/views/beacon_group.lef))
$(foreach corner,$(VIEW_CORNERS),$(eval $(call VIEW,$(corner),$(PARTITION_BUILD)/views/beacon_group_$(corner).lib)))

gds-beacon_group: $(PARTITION_BUILD)/final/beacon_group.gds
views-beacon_group: $(PARTITION_BUILD)/views/beacon_group.lef $(foreach corner,$(VIEW_CORNERS),$(PARTITION_BUILD)/views/beacon_group_$(corner).lib)
.PHONY: gds-beacon_group views-beacon_group

# ----------------------------------------------------------------------------
# Clock trunk report
# ----------------------------------------------------------------------------
TRUNK_REPORT := $(PYTHON) scripts/trunk_report.py --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef
TRUNK_CASES  := tests/cases/trunk

$(PARTITION_BUILD)/final/trunk.rpt: $(PARTITION_BUILD)/final/14_final.odb scripts/trunk_report.py
	@$(TRUNK_REPORT) --def $(PARTITION_BUILD)/final/14_final.def > $@.part || { cat $@.part; exit 1; }
	@mv $@.part $@
	@tail -n 1 $@

trunk-report-beacon_group: $(PARTITION_BUILD)/final/trunk.rpt

# The good case must pass and each other case fail for its stated reason
check-trunk-selftest:
	@mkdir -p $(BUILD_DIR)
	@grep -v -e '^#' -e '^$$' $(TRUNK_CASES)/cases.txt | while read -r routed expected; do \
	    $(TRUNK_REPORT) --def $(TRUNK_CASES)/$$routed > $(BUILD_DIR)/trunk_case.log 2>&1; \
	    status=$$?; \
	    if [ "$$expected" = PASS ]; then \
	        [ $$status -eq 0 ] || { cat $(BUILD_DIR)/trunk_case.log; exit 1; }; \
	    else \
	        [ $$status -ne 0 ] && grep -q "FAIL $$expected" $(BUILD_DIR)/trunk_case.log \
	            || { echo "$$routed did not fail on $$expected"; cat $(BUILD_DIR)/trunk_case.log; exit 1; }; \
	    fi; \
	    printf '%-20s %s\n' $$routed "$$(tail -n 1 $(BUILD_DIR)/trunk_case.log)"; \
	done

.PHONY: trunk-report-beacon_group check-trunk-selftest

# ----------------------------------------------------------------------------
# Picture of the routed partition
# ----------------------------------------------------------------------------
$(PARTITION_BUILD)/final/beacon_group_route.png: $(PARTITION_BUILD)/final/14_final.odb $(FLOW_DIR)/common/route_picture.tcl
	@DESIGN=beacon_group FLOW_DIR=$(FLOW_DIR) KIT_DIR=$(KIT_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	 EXTRA_LEFS= DEF_FILE=$(PARTITION_BUILD)/final/14_final.def IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	 $(PICTURE_TOOL) -no_init -exit $(FLOW_DIR)/common/route_picture.tcl > $@.log 2>&1 \
	 || { tail -n 30 $@.log; exit 1; }

route-picture-beacon_group: $(PARTITION_BUILD)/final/beacon_group_route.png
.PHONY: route-picture-beacon_group

# ----------------------------------------------------------------------------
# Everything that the partition hands off
# ----------------------------------------------------------------------------
layout-beacon_group: gds-beacon_group views-beacon_group trunk-report-beacon_group \
                     route-picture-beacon_group
.PHONY: layout-beacon_group

# ============================================================================
# Clock tree, routing and GDS of the top
# ============================================================================
TOP_BUILD       := $(BUILD_DIR)/fayette_core
PARTITION_VIEWS := $(PARTITION_VIEW_LEF) $(foreach corner,$(VIEW_CORNERS),$(PARTITION_VIEW_DIR)/beacon_group_$(corner).lib)
TOP_COMMON      := $(LATE_COMMON) $(FLOW_DIR)/fayette_core/corners.tcl $(FLOW_DIR)/fayette_core/settings.tcl \
                   $(fayette_core_SDC) $(PARTITION_VIEWS)

# $(1) stage, $(2) number, $(3) folder, $(4) script, $(5) input
define TOP_STAGE
$(TOP_BUILD)/$(3)/$(2)_$(1).odb: $(5) $(4) $(TOP_COMMON)
	@mkdir -p $$(@D)
	@echo "fayette_core: $(1)"
	@DESIGN=fayette_core FLOW_DIR=$(FLOW_DIR) KIT_DIR=$(KIT_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	 SDC_FILE=$(fayette_core_SDC) EXTRA_LEFS= EXTRA_LIBS= LAYOUT_OPTIONS=$(LAYOUT_OPTIONS) \
	 PARTITION_VIEW_DIR=$(PARTITION_VIEW_DIR) \
	 STAGE_IN=$(5) STAGE_OUT=$(TOP_BUILD)/$(3)/$(2)_$(1) \
	 $(PNR_TOOL) -exit -no_init $(4) > $(TOP_BUILD)/$(3)/$(2)_$(1).log 2>&1 \
	 || { tail -n 30 $(TOP_BUILD)/$(3)/$(2)_$(1).log; exit 1; }

$(1)-fayette_core: $(TOP_BUILD)/$(3)/$(2)_$(1).odb
.PHONY: $(1)-fayette_core
endef

$(eval $(call TOP_STAGE,trunk,9,cts,$(FLOW_DIR)/fayette_core/trunk.tcl,$(TOP_BUILD)/place/8_detail_place.odb))
$(eval $(call TOP_STAGE,cts_repair,10,cts,$(FLOW_DIR)/common/cts_repair.tcl,$(TOP_BUILD)/cts/9_trunk.odb))
$(eval $(call TOP_STAGE,global_route,11,route,$(FLOW_DIR)/common/global_route.tcl,$(TOP_BUILD)/cts/10_cts_repair.odb))
$(eval $(call TOP_STAGE,detail_route,12,route,$(FLOW_DIR)/common/detail_route.tcl,$(TOP_BUILD)/route/11_global_route.odb))
$(eval $(call TOP_STAGE,eco,12_1,route,$(FLOW_DIR)/common/eco.tcl,$(TOP_BUILD)/route/12_detail_route.odb))

# The detail route stage of either level routes the trunk nets alone first
$(PARTITION_BUILD)/route/13_detail_route.odb $(TOP_BUILD)/route/12_detail_route.odb: \
        $(FLOW_DIR)/common/trunk_route.tcl
$(eval $(call TOP_STAGE,fill,12_2,route,$(FLOW_DIR)/common/fill.tcl,$(TOP_BUILD)/route/12_1_eco.odb))
$(eval $(call TOP_STAGE,final,13,final,$(FLOW_DIR)/common/final.tcl,$(TOP_BUILD)/route/12_2_fill.odb))

$(TOP_BUILD)/route/12_1_eco.odb $(TOP_BUILD)/final/13_final.odb: $(FLOW_DIR)/common/parasitics.tcl
$(TOP_BUILD)/route/12_2_fill.odb: $(FLOW_DIR)/common/fill_rules.json

# ----------------------------------------------------------------------------
# GDS of the top with the routed partition's layout
# ----------------------------------------------------------------------------
PARTITION_GDS_FILE := $(PARTITION_BUILD)/final/beacon_group.gds
TOP_LEFS := $(PARTITION_LEFS) $(PARTITION_VIEW_LEF)

$(TOP_BUILD)/final/fayette_core.gds: $(TOP_BUILD)/final/13_final.odb $(FLOW_DIR)/common/merge_gds.py \
        $(PARTITION_VIEW_LEF) $(PARTITION_GDS_FILE)
	@echo "fayette_core: gds"
	@$(PYTHON) $(FLOW_DIR)/common/merge_gds.py --def $(TOP_BUILD)/final/13_final.def \
	    $(addprefix --lef ,$(TOP_LEFS)) --gds $(KIT_DIR)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	    --block $(PARTITION_GDS_FILE) --map $(LAYER_MAP) \
	    --top fayette_core --output $@ > $@.log 2>&1 || { cat $@.log; exit 1; }

gds-fayette_core: $(TOP_BUILD)/final/fayette_core.gds

# Abstract and one timing view for each corner of the routed top, for chip
# integration; each view is written in a session of its own corner. The
# timing views read both levels flat, with the partition's routed netlist and
# parasitics in each instance.
define TOP_VIEW
$(2): $(TOP_BUILD)/final/13_final.odb $(PARTITION_BUILD)/final/14_final.odb $(FLOW_DIR)/common/views.tcl $(TOP_COMMON)
	@mkdir -p $$(@D)
	@echo "fayette_core: view $(1)"
	@DESIGN=fayette_core FLOW_DIR=$(FLOW_DIR) KIT_DIR=$(KIT_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	 SDC_FILE=$(fayette_core_SDC) EXTRA_LEFS= EXTRA_LIBS= LAYOUT_OPTIONS=$(LAYOUT_OPTIONS) \
	 PARTITION_VIEW_DIR=$(PARTITION_VIEW_DIR) VIEW_CORNER=$(1) VIEW_FILE=$(2) \
	 NETLIST=$(TOP_BUILD)/final/13_final.v SPEF_FILE=$(TOP_BUILD)/final/13_final_$(1).spef \
	 PARTITION_NETLIST=$(PARTITION_BUILD)/final/14_final.v PARTITION_SPEF=$(PARTITION_BUILD)/final/14_final_$(1).spef \
	 STAGE_IN=$(TOP_BUILD)/final/13_final.odb STAGE_OUT=$$(basename $(2)) \
	 $(PNR_TOOL) -exit -no_init $(FLOW_DIR)/common/views.tcl > $$(basename $(2)).log 2>&1 \
	 || { tail -n 30 $$(basename $(2)).log; exit 1; }
endef

$(eval $(call TOP_VIEW,abstract,$(TOP_BUILD)/views/fayette_core.lef))
$(foreach corner,$(VIEW_CORNERS),$(eval $(call TOP_VIEW,$(corner),$(TOP_BUILD)/views/fayette_core_$(corner).lib)))

views-fayette_core: $(TOP_BUILD)/views/fayette_core.lef $(foreach corner,$(VIEW_CORNERS),$(TOP_BUILD)/views/fayette_core_$(corner).lib)
.PHONY: views-fayette_core
.PHONY: gds-fayette_core

# ----------------------------------------------------------------------------
# Trunk report of both levels, and picture of the routed top
# ----------------------------------------------------------------------------
$(TOP_BUILD)/final/trunk.rpt: $(TOP_BUILD)/final/13_final.odb $(PARTITION_BUILD)/final/14_final.odb \
        $(PARTITION_VIEW_LEF) scripts/trunk_report.py
	@$(TRUNK_REPORT) --lef $(PARTITION_VIEW_LEF) --def $(TOP_BUILD)/final/13_final.def \
	    --block beacon_group=$(PARTITION_BUILD)/final/14_final.def > $@.part || { cat $@.part; exit 1; }
	@mv $@.part $@
	@tail -n 1 $@

trunk-report-fayette_core: $(TOP_BUILD)/final/trunk.rpt

$(TOP_BUILD)/final/fayette_core_route.png: $(TOP_BUILD)/final/13_final.odb $(FLOW_DIR)/fayette_core/route_picture.tcl
	@DESIGN=fayette_core FLOW_DIR=$(FLOW_DIR) KIT_DIR=$(KIT_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	 EXTRA_LEFS="$(PARTITION_VIEW_LEF)" DEF_FILE=$(TOP_BUILD)/final/13_final.def IMAGE=$@ \
	 QT_QPA_PLATFORM=offscreen \
	 $(PICTURE_TOOL) -no_init -exit $(FLOW_DIR)/fayette_core/route_picture.tcl > $@.log 2>&1 \
	 || { tail -n 30 $@.log; exit 1; }

route-picture-fayette_core: $(TOP_BUILD)/final/fayette_core_route.png

# TopMetal1 and TopMetal2 about the first channel between the partitions,
# from the GDS (scripts/channel_picture.py)
$(TOP_BUILD)/final/fayette_core_channel.png: $(TOP_BUILD)/final/fayette_core.gds scripts/channel_picture.py
	@klayout -zz -r scripts/channel_picture.py -rd gds=$(abspath $<) -rd out=$(abspath $@) > $@.log 2>&1 \
	 || { tail -n 30 $@.log; exit 1; }

channel-picture-fayette_core: $(TOP_BUILD)/final/fayette_core_channel.png

# ----------------------------------------------------------------------------
# Everything that the top hands off
# ----------------------------------------------------------------------------
layout-fayette_core: gds-fayette_core trunk-report-fayette_core route-picture-fayette_core
.PHONY: trunk-report-fayette_core route-picture-fayette_core channel-picture-fayette_core layout-fayette_core
