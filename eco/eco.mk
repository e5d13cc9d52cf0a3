# ============================================================================
# eco.mk : release 1.2 logic ECO on the released layouts
# ============================================================================
# The ECO reads release 1.1's final databases and writes only under
# $(ECO_DIR), where the layout stages after it run again with the same
# rules as release 1.1's, called with that folder as their build folder.

ECO_DIR     ?= $(BUILD)/eco
ECO_SCRIPTS := eco
ECO_PATCH   := eco/memory_idle.patch

.PHONY: eco eco-rtl eco-synth eco-layout-beacon_group eco-layout-fayette_core eco-layout \
        $(addprefix signoff-eco-,$(LEVELS)) eco-spares-picture

eco: eco-layout

# ============================================================================
# Patched RTL
# ============================================================================
ECO_RTL := $(ECO_DIR)/rtl/beacon_group.sv

$(ECO_RTL): rtl/beacon_group.sv $(ECO_PATCH)
	@mkdir -p $(@D)
	@cp rtl/beacon_group.sv $@
	@patch --quiet --batch --no-backup-if-mismatch -p1 -d $(ECO_DIR) < $(ECO_PATCH) \
	    || { rm -f $@; echo "eco: $(ECO_PATCH) does not apply to rtl/beacon_group.sv"; exit 1; }

eco_rtl = $(patsubst rtl/beacon_group.sv,$(ECO_RTL),$(1))
ECO_RTL_beacon_group := $(call eco_rtl,$(beacon_group_RTL))
ECO_RTL_fayette_core := $(call eco_rtl,$(fayette_core_RTL))

# Design descriptions that name the patched file
$(ECO_DIR)/designs/beacon_group.json: designs/beacon_group.json eco/design.py
	@mkdir -p $(@D)
	@$(PYTHON) eco/design.py $< $@ --replace rtl/beacon_group.sv=$(ECO_RTL)

$(ECO_DIR)/designs/fayette_core.json: design.json eco/design.py
	@mkdir -p $(@D)
	@$(PYTHON) eco/design.py $< $@ --replace rtl/beacon_group.sv=$(ECO_RTL)

eco-rtl: $(ECO_RTL) $(ECO_DIR)/designs/beacon_group.json $(ECO_DIR)/designs/fayette_core.json

# ============================================================================
# Synthesis of the patched partition
# ============================================================================
# Release 1.1's rule and settings, with the ECO's folder as build folder. The
# top boxes the partition, so its netlist is release 1.1's.
ECO_SYNTH := $(ECO_DIR)/beacon_group/synth/beacon_group.v

$(ECO_SYNTH): $(ECO_RTL_beacon_group) $(SYNTH_SCRIPT) $(CONSTRAINTS)
	@$(MAKE) --no-print-directory BUILD=$(ECO_DIR) beacon_group_RTL="$(ECO_RTL_beacon_group)" $@

eco-synth: $(ECO_SYNTH)

# ============================================================================
# ECO stage of each level
# ============================================================================
# $(1) level, $(2) released database, $(3) output without its extension
define eco_stage
	@rm -rf $(ECO_DIR)/$(1)/route $(ECO_DIR)/$(1)/final $(ECO_DIR)/$(1)/views
	@mkdir -p $(dir $(3))
	@echo "$(1): logic eco"
	@DESIGN=$(1) FLOW_DIR=$(FLOW_DIR) ECO_SCRIPTS=$(ECO_SCRIPTS) KIT_DIR=$(KIT_DIR) \
	 PLATFORM_DIR=$(PLATFORM_DIR) SDC_FILE=$($(1)_SDC) EXTRA_LEFS= EXTRA_LIBS= \
	 LAYOUT_OPTIONS=$(LAYOUT_OPTIONS) PARTITION_VIEW_DIR=$(ECO_DIR)/beacon_group/views \
	 STAGE_IN=$(2) STAGE_OUT=$(3) \
	 $(PNR_TOOL) -exit -no_init $(ECO_SCRIPTS)/logic_eco.tcl > $(3).log 2>&1 \
	 || { tail -n 30 $(3).log; exit 1; }
	@cat $(3).rpt
endef

ECO_COMMON := $(ECO_SCRIPTS)/logic_eco.tcl $(ECO_SCRIPTS)/eco_procs.tcl $(ECO_SCRIPTS)/spares.tcl \
              $(ECO_SCRIPTS)/congestion.tcl $(LATE_COMMON)

ECO_PARTITION_STAGE := $(ECO_DIR)/beacon_group/route/13_1_eco
ECO_TOP_STAGE       := $(ECO_DIR)/fayette_core/route/12_1_eco

$(ECO_PARTITION_STAGE).odb: $(PARTITION_BUILD)/final/14_final.odb $(ECO_COMMON) \
        $(FLOW_DIR)/beacon_group/settings.tcl $(beacon_group_SDC)
	$(call eco_stage,beacon_group,$(PARTITION_BUILD)/final/14_final.odb,$(ECO_PARTITION_STAGE))

# The top takes the patched partition's timing views
ECO_PARTITION_VIEWS := $(ECO_DIR)/beacon_group/views/beacon_group.lef \
                       $(foreach corner,$(VIEW_CORNERS),$(ECO_DIR)/beacon_group/views/beacon_group_$(corner).lib)

$(ECO_TOP_STAGE).odb: $(TOP_BUILD)/final/13_final.odb $(ECO_COMMON) $(ECO_PARTITION_VIEWS) \
        $(FLOW_DIR)/fayette_core/settings.tcl $(FLOW_DIR)/fayette_core/corners.tcl $(fayette_core_SDC)
	$(call eco_stage,fayette_core,$(TOP_BUILD)/final/13_final.odb,$(ECO_TOP_STAGE))

# ============================================================================
# Fill, extraction, views and GDS after the ECO
# ============================================================================
# Release 1.1's rules, run with the ECO's folder as build folder. The ECO
# stage stands in for the stage before fill, which make must neither remake
# nor look behind, and the ECO stage clears what follows it, so that nothing
# built on an older ECO survives.
ECO_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO_DIR) BUILD_DIR=$(ECO_DIR) \
           -o $(ECO_PARTITION_STAGE).odb -o $(ECO_TOP_STAGE).odb

ECO_PARTITION_FILES := $(ECO_DIR)/beacon_group/final/14_final.odb $(ECO_DIR)/beacon_group/final/beacon_group.gds \
                       $(ECO_PARTITION_VIEWS)

$(ECO_PARTITION_FILES) &: $(ECO_PARTITION_STAGE).odb
	@$(ECO_MAKE) gds-beacon_group views-beacon_group

ECO_TOP_FILES := $(ECO_DIR)/fayette_core/final/13_final.odb $(ECO_DIR)/fayette_core/final/fayette_core.gds

$(ECO_TOP_FILES) &: $(ECO_TOP_STAGE).odb $(ECO_PARTITION_FILES)
	@$(ECO_MAKE) gds-fayette_core

eco-layout-beacon_group: $(ECO_PARTITION_FILES)
	@$(ECO_MAKE) trunk-report-beacon_group route-picture-beacon_group

eco-layout-fayette_core: $(ECO_TOP_FILES)
	@$(ECO_MAKE) trunk-report-fayette_core route-picture-fayette_core

eco-layout: eco-rtl eco-synth eco-layout-beacon_group eco-layout-fayette_core eco-spares-picture

# ============================================================================
# Pictures of the spare cells
# ============================================================================
ECO_SPARE_PICTURES := $(ECO_DIR)/beacon_group/final/beacon_group_spares.png \
                      $(ECO_DIR)/fayette_core/final/fayette_core_spares.png

$(ECO_DIR)/beacon_group/final/beacon_group_spares.png: $(ECO_DIR)/beacon_group/final/14_final.odb \
        $(ECO_SCRIPTS)/spare_picture.tcl
	@DESIGN=beacon_group FLOW_DIR=$(FLOW_DIR) KIT_DIR=$(KIT_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	 EXTRA_LEFS= DEF_FILE=$(ECO_DIR)/beacon_group/final/14_final.def IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	 $(PICTURE_TOOL) -no_init -exit $(ECO_SCRIPTS)/spare_picture.tcl > $@.log 2>&1 \
	 || { tail -n 30 $@.log; exit 1; }

$(ECO_DIR)/fayette_core/final/fayette_core_spares.png: $(ECO_DIR)/fayette_core/final/13_final.odb \
        $(ECO_SCRIPTS)/spare_picture.tcl
	@DESIGN=fayette_core FLOW_DIR=$(FLOW_DIR) KIT_DIR=$(KIT_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	 EXTRA_LEFS="$(ECO_DIR)/beacon_group/views/beacon_group.lef" \
	 DEF_FILE=$(ECO_DIR)/fayette_core/final/13_final.def IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	 $(PICTURE_TOOL) -no_init -exit $(ECO_SCRIPTS)/spare_picture.tcl > $@.log 2>&1 \
	 || { tail -n 30 $@.log; exit 1; }

eco-spares-picture: $(ECO_SPARE_PICTURES)

# ============================================================================
# Sign-off of the ECO's configurations
# ============================================================================
signoff-eco-beacon_group: eco-rtl eco-synth eco-layout-beacon_group
	signoff run signoff/beacon_group_eco.toml --out $(SIGNOFF_OUT)/beacon_group_eco

signoff-eco-fayette_core: eco-rtl eco-layout-fayette_core
	signoff run signoff/fayette_core_eco.toml --out $(SIGNOFF_OUT)/fayette_core_eco

# ============================================================================
# Project checks on the ECO's layouts
# ============================================================================
# Release 1.1's rules again, on the ECO's layouts and sign-off runs. Floorplan
# and scan chains are release 1.1's, since the ECO changes neither.
ECO_INPUTS = PARTITION_SIGNOFF=$(SIGNOFF_OUT)/beacon_group_eco TOP_SIGNOFF=$(SIGNOFF_OUT)/fayette_core_eco \
             EM_SIGNOFF_beacon_group=$(SIGNOFF_OUT)/beacon_group_eco \
             EM_SIGNOFF_fayette_core=$(SIGNOFF_OUT)/fayette_core_eco \
             HANDOFF_SIGNOFF_PART=$(SIGNOFF_OUT)/beacon_group_eco HANDOFF_SIGNOFF_TOP=$(SIGNOFF_OUT)/fayette_core_eco \
             beacon_group_FLOORPLAN_DB=$(PARTITION_BUILD)/floorplan/1_floorplan.odb \
             fayette_core_FLOORPLAN_DB=$(TOP_BUILD)/floorplan/1_floorplan.odb \
             POWER_CHAINS_beacon_group=$(PARTITION_BUILD)/place/5_scan_stitch.chains.rpt \
             POWER_CHAINS_fayette_core=$(TOP_BUILD)/place/5_scan_stitch.chains.rpt \
             SCAN_CHAINS_beacon_group=$(PARTITION_BUILD)/place/5_scan_stitch.chains.rpt \
             SCAN_CHAINS_fayette_core=$(TOP_BUILD)/place/5_scan_stitch.chains.rpt

.PHONY: eco-trunk-report eco-checks eco-scan-shift eco-power eco-current-density eco-handoff \
        eco-eq eco-timing-compare eco-power-compare

eco-trunk-report: eco-layout-beacon_group eco-layout-fayette_core

eco-checks:
	@$(ECO_MAKE) $(ECO_INPUTS) checks

# Called at the scan shift rule itself, because a make below it would not
# keep the ECO stages as they stand
eco-scan-shift:
	@$(ECO_MAKE) $(ECO_INPUTS) SCAN_DB_beacon_group=$(ECO_DIR)/beacon_group/final/14_final.odb \
	    SCAN_DB_fayette_core=$(ECO_DIR)/fayette_core/final/13_final.odb scan-shift

eco-power:
	@$(ECO_MAKE) $(ECO_INPUTS) power-corners power-worst

eco-current-density:
	@$(ECO_MAKE) $(ECO_INPUTS) current-density

eco-handoff:
	@$(ECO_MAKE) $(ECO_INPUTS) handoff

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# The routed netlists against the patched RTL, and against release 1.1's RTL,
# which shows that the functional mode is unchanged. Both hold scan_en at 0.
eco-eq:
	@$(ECO_MAKE) EQ_DIR=$(ECO_DIR)/eq beacon_group_RTL="$(ECO_RTL_beacon_group)" \
	    fayette_core_RTL="$(ECO_RTL_fayette_core)" eq-final-beacon_group eq-final-fayette_core
	@$(ECO_MAKE) EQ_DIR=$(ECO_DIR)/eq_release eq-final-beacon_group eq-final-fayette_core

# ----------------------------------------------------------------------------
# Against release 1.1
# ----------------------------------------------------------------------------
ECO_COMPARE := $(ECO_DIR)/compare

eco-power-compare:
	@mkdir -p $(ECO_COMPARE)
	@$(PYTHON) eco/compare_power.py --before $(BUILD)/power/power.txt --after $(ECO_DIR)/power/power.txt \
	    > $(ECO_COMPARE)/power.txt; status=$$?; cat $(ECO_COMPARE)/power.txt; exit $$status

# Flops that share a leaf clock net with a spare flop, from the routed DEFs
eco-timing-compare:
	@mkdir -p $(ECO_COMPARE)
	@$(PYTHON) eco/spare_clocks.py --output $(ECO_COMPARE)/spare_clocks.txt \
	    --level beacon_group $(ECO_DIR)/beacon_group/final/14_final.def eco/spares/beacon_group.csv \
	    --level fayette_core $(ECO_DIR)/fayette_core/final/13_final.def eco/spares/fayette_core.csv
	@$(PYTHON) eco/compare_timing.py --causes eco/timing_causes.txt --spare-clocks $(ECO_COMPARE)/spare_clocks.txt \
	    --before $(SIGNOFF_OUT)/beacon_group --after $(SIGNOFF_OUT)/beacon_group_eco \
	    --before $(SIGNOFF_OUT)/fayette_core --after $(SIGNOFF_OUT)/fayette_core_eco \
	    --endpoints $(ECO_COMPARE)/endpoints.txt > $(ECO_COMPARE)/timing.txt; \
	    status=$$?; cat $(ECO_COMPARE)/timing.txt; exit $$status

# Both comparisons on release 1.1 against itself and on doctored copies of
# its power table and sign-off runs, each of which must fail for its reason
.PHONY: eco-compare-selftest
eco-compare-selftest:
	@$(PYTHON) tests/cases/eco/compare_selftest.py --build $(BUILD) --scratch $(ECO_DIR)/compare_test
