# ============================================================================
# metal.mk : release 1.3, STATUS.REVISION by a metal-only change at the top
# ============================================================================
# The change reads release 1.2's final top database and writes only under
# $(METAL_DIR). The partition is release 1.2's, its views, GDS and whole
# sign-off run included.

METAL_DIR   ?= $(BUILD)/metal
METAL_PATCH := eco/revision.patch

.PHONY: metal-rtl metal-synth

# ============================================================================
# Patched RTL
# ============================================================================
# A copy of the RTL files that the patches touch: the memory-idle patch of
# release 1.2 first, so that the partition's file is release 1.2's copy to
# the byte, then the revision field in the register bank.
METAL_RTL_FILES := $(METAL_DIR)/rtl/beacon_group.sv $(METAL_DIR)/rtl/register_bank.sv

$(METAL_DIR)/rtl/beacon_group.sv: $(ECO_RTL)
	@mkdir -p $(@D)
	@cp $< $@

$(METAL_DIR)/rtl/register_bank.sv: rtl/register_bank.sv $(METAL_PATCH)
	@mkdir -p $(@D)
	@cp rtl/register_bank.sv $@
	@patch --quiet --batch --no-backup-if-mismatch -p1 -d $(METAL_DIR) < $(METAL_PATCH) \
	    || { rm -f $@; echo "metal: $(METAL_PATCH) does not apply to rtl/register_bank.sv"; exit 1; }

metal_rtl = $(patsubst rtl/register_bank.sv,$(METAL_DIR)/rtl/register_bank.sv,$(patsubst rtl/beacon_group.sv,$(METAL_DIR)/rtl/beacon_group.sv,$(1)))
METAL_RTL_fayette_core := $(call metal_rtl,$(fayette_core_RTL))

metal-rtl: $(METAL_RTL_FILES)

# ============================================================================
# Synthesis of the patched top
# ============================================================================
# Release 1.1's rule and settings, with the release's folder as build folder.
# The top boxes the partition.
METAL_SYNTH := $(METAL_DIR)/fayette_core/synth/fayette_core.v

$(METAL_SYNTH): $(METAL_RTL_fayette_core) $(SYNTH_SCRIPT) $(CONSTRAINTS)
	@$(MAKE) --no-print-directory BUILD=$(METAL_DIR) fayette_core_RTL="$(METAL_RTL_fayette_core)" $@

metal-synth: $(METAL_SYNTH)

# ============================================================================
# Metal-only stage on release 1.2's routed top
# ============================================================================
# The stage chooses its spares and nets, connects them, cuts the branches
# that its pins left, routes the new connections on Metal2 and Metal3 with
# every other wire held, and fails on any shape that differs from release
# 1.2 from Via3 up. The fill step then fills Metal1 to Metal3 again with the
# fill stage's rules and keep-outs, and only the final stage follows.
METAL_TOP       := $(METAL_DIR)/fayette_core
METAL_START     := $(ECO_DIR)/fayette_core/final/13_final
METAL_STAGE     := $(METAL_TOP)/route/12_1_metal
METAL_FILL      := $(METAL_TOP)/route/12_2_fill
METAL_NETS      := $(METAL_TOP)/route/revision_nets
METAL_HELD      := Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2
METAL_SLOW_LIB  := $(KIT_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
METAL_TECH_LEF  := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
METAL_SPARES    := eco/spares/fayette_core.csv

.PHONY: metal-layout metal-stage metal-fill

# The final stages write their DEF and netlist beside the database, a little
# before it, so a parallel make waits for the database before it reads them
$(METAL_START).def $(METAL_START).v: | $(METAL_START).odb ;
$(ECO_DIR)/beacon_group/final/14_final.v: | $(ECO_DIR)/beacon_group/final/14_final.odb ;
$(METAL_TOP)/final/13_final.def $(METAL_TOP)/final/13_final.v: | $(METAL_TOP)/final/13_final.odb ;

# Nets of the term, by function, in release 1.2's routed netlist
$(METAL_NETS).tcl: $(METAL_START).v eco/revision_nets.py
	@mkdir -p $(@D)
	@$(PYTHON) eco/revision_nets.py --netlist $(METAL_START).v --liberty $(METAL_SLOW_LIB) \
	    --output $(METAL_NETS).json --tcl $@

# $(1) script, $(2) input, $(3) output without its extension, $(4) more settings
define metal_step
	@DESIGN=fayette_core FLOW_DIR=$(FLOW_DIR) ECO_SCRIPTS=$(ECO_SCRIPTS) KIT_DIR=$(KIT_DIR) \
	 PLATFORM_DIR=$(PLATFORM_DIR) SDC_FILE=$(fayette_core_SDC) EXTRA_LEFS= EXTRA_LIBS= \
	 LAYOUT_OPTIONS=$(LAYOUT_OPTIONS) PARTITION_VIEW_DIR=$(ECO_DIR)/beacon_group/views PYTHON=$(PYTHON) \
	 STAGE_IN=$(2) STAGE_OUT=$(3) $(4) \
	 $(PNR_TOOL) -exit -no_init $(1) > $(3).log 2>&1 \
	 || { tail -n 30 $(3).log; exit 1; }
endef

$(METAL_STAGE).odb: $(METAL_START).odb $(METAL_START).def $(METAL_NETS).tcl $(METAL_SPARES) \
        eco/metal_eco.tcl eco/cut_branches.py $(LATE_COMMON) $(FLOW_DIR)/fayette_core/settings.tcl \
        $(FLOW_DIR)/fayette_core/corners.tcl $(fayette_core_SDC)
	@rm -rf $(METAL_TOP)/final $(METAL_TOP)/views $(METAL_FILL).*
	@echo "fayette_core: metal-only change"
	$(call metal_step,eco/metal_eco.tcl,$(METAL_START).odb,$(METAL_STAGE),\
	    REVISION_NETS=$(METAL_NETS).tcl SPARES_FILE=$(METAL_SPARES) START_DEF=$(METAL_START).def)
	@cat $(METAL_STAGE).rpt

# The fill stage's rules for Metal1 to Metal3 alone
$(METAL_TOP)/route/fill_rules_lower.json: $(FLOW_DIR)/common/fill_rules.json
	@mkdir -p $(@D)
	@$(PYTHON) -c 'import json, sys; rules = json.load(open(sys.argv[1])); \
	    rules["layers"] = {name: rules["layers"][name] for name in ("Metal1", "Metal2", "Metal3")}; \
	    rules["description"] = "generated by eco/metal.mk from " + sys.argv[1] + ": its Metal1 to Metal3 entries"; \
	    json.dump(rules, open(sys.argv[2], "w"), indent=4)' $< $@

$(METAL_FILL).odb: $(METAL_STAGE).odb $(METAL_TOP)/route/fill_rules_lower.json eco/metal_fill.tcl \
        $(FLOW_DIR)/common/fill.tcl eco/compare_layers.py
	@echo "fayette_core: metal-only fill"
	$(call metal_step,eco/metal_fill.tcl,$(METAL_STAGE).odb,$(METAL_FILL),\
	    METAL_NETS=$(METAL_STAGE).nets METAL_FILL_RULES=$(METAL_TOP)/route/fill_rules_lower.json)
	@$(PYTHON) eco/compare_layers.py --lef $(METAL_TECH_LEF) --before $(METAL_START).def \
	    --after $(METAL_FILL).def --layers $(METAL_HELD) --report $(METAL_FILL).layers.rpt \
	    || { rm -f $@; exit 1; }

metal-stage: $(METAL_STAGE).odb
metal-fill: $(METAL_FILL).odb

# ============================================================================
# Final stage, GDS, trunk report and picture
# ============================================================================
# Release 1.1's rules with the release's folder as build folder. The
# partition folder there is a link to release 1.2's, so that every rule that
# reads the partition from the build folder reads release 1.2's partition.
# The filled database stands in for the fill stage, and the partition's
# files, which the inner make must not remake, are given with -o.
METAL_PARTITION := $(METAL_DIR)/beacon_group
METAL_PARTITION_FILES := $(patsubst $(ECO_DIR)/%,$(METAL_DIR)/%,$(ECO_PARTITION_FILES)) \
                         $(METAL_PARTITION)/final/14_final.def
METAL_MAKE = $(MAKE) --no-print-directory BUILD=$(METAL_DIR) BUILD_DIR=$(METAL_DIR) \
             -o $(METAL_FILL).odb $(addprefix -o ,$(METAL_PARTITION_FILES))

$(METAL_PARTITION): | $(ECO_PARTITION_FILES)
	@mkdir -p $(METAL_DIR)
	@ln -sfn $(abspath $(ECO_DIR)/beacon_group) $@

METAL_FILES := $(METAL_TOP)/final/13_final.odb $(METAL_TOP)/final/fayette_core.gds

$(METAL_FILES) &: $(METAL_FILL).odb $(ECO_PARTITION_FILES) | $(METAL_PARTITION)
	@$(METAL_MAKE) gds-fayette_core

metal-layout: metal-rtl metal-synth $(METAL_FILES)
	@$(METAL_MAKE) trunk-report-fayette_core route-picture-fayette_core
