# ============================================================================
# recovery_top.mk : release 1.4's top, REVISION 0x14 by wires alone
# ============================================================================
# Release 1.3's routed top takes a second metal-only change: one more OR on
# the term net for bit 10, and the flops of bits 8 and 9 joined to their old
# data nets again. Release 1.3's stage, fill step and checks run with the
# settings of this change, and write only under $(RECOVERY_TOP) and
# $(RECOVERY_TOP_COMPARE).

RECOVERY_TOP           := $(RECOVERY_DIR)/fayette_core
RECOVERY_TOP_PARTITION ?= $(RECOVERY_DIR)/beacon_group
RECOVERY_TOP_COMPARE   := $(RECOVERY_DIR)/compare

.PHONY: recovery-top-synth recovery-top-stage recovery-top-fill recovery-top-layout \
        recovery-top-layers recovery-top-layers-selftest recovery-top-gds-compare \
        recovery-top-gds-selftest recovery-top-picture

# Release 1.3's layout and the releases before it are taken as built. A file
# of theirs is made where it is missing and never remade from here, because
# a new start would need a new change.
released = $(filter-out $(wildcard $(1)),$(1))

# The rules below name the same files as release 1.1's rules do in a make
# whose build folder is the release's own, where those that call an inner
# make would call themselves. They are left out of such a make.
ifneq ($(abspath $(BUILD_DIR)),$(abspath $(RECOVERY_DIR)))

# ============================================================================
# Synthesis of the top from release 1.4's RTL
# ============================================================================
# Release 1.1's rule and settings, with the release's folder as build folder.
# The netlist is the sign-off configuration's synthesized netlist; the
# layout keeps release 1.3's cells.
RECOVERY_TOP_SYNTH := $(RECOVERY_TOP)/synth/fayette_core.v

$(RECOVERY_TOP_SYNTH): $(RECOVERY_RTL_fayette_core) $(SYNTH_SCRIPT) $(CONSTRAINTS)
	@$(MAKE) --no-print-directory BUILD=$(RECOVERY_DIR) BUILD_DIR=$(RECOVERY_DIR) \
	    fayette_core_RTL="$(RECOVERY_RTL_fayette_core)" $@

recovery-top-synth: $(RECOVERY_TOP_SYNTH)

# ============================================================================
# Metal-only stage on release 1.3's routed top
# ============================================================================
# The term net revision_term stays and drives the new OR. The OR of bit 10
# comes from release 1.3's spares still on their tie nets. The old data net
# of bit 10 is driven by a nand3_1 about 300 um from the nearest OR spare,
# and reached 0.77 ns at the slow corner without help, so a spare buffer
# beside that driver takes the long wire. The stage and the fill step time
# the top with release 1.3's partition views (metal_step), so that they read
# release 1.3's layout alone.
RECOVERY_TOP_START  := $(METAL_TOP)/final/13_final
RECOVERY_TOP_STAGE  := $(RECOVERY_TOP)/route/12_1_metal
RECOVERY_TOP_FILL   := $(RECOVERY_TOP)/route/12_2_fill
RECOVERY_TOP_NETS   := $(RECOVERY_TOP)/route/revision_nets
RECOVERY_TOP_SPARES := eco/spares/fayette_core_metal_left.csv

RECOVERY_TOP_CHANGE := METAL_RELEASE=1.4 METAL_START_RELEASE=1.3 REVISION_VALUE=0x14 \
                       REVISION_SET=10 REVISION_CLEAR="8 9" REVISION_BUFFER=10

# The term net by its function, and the four flops of the field
$(RECOVERY_TOP_NETS).tcl: $(call released,$(RECOVERY_TOP_START).v) eco/revision_nets.py
	@mkdir -p $(@D)
	@$(PYTHON) eco/revision_nets.py --netlist $(RECOVERY_TOP_START).v --liberty $(METAL_SLOW_LIB) \
	    --bits 8 9 10 12 --term-net revision_term --output $(RECOVERY_TOP_NETS).json --tcl $@

$(RECOVERY_TOP_STAGE).odb: $(call released,$(RECOVERY_TOP_START).odb $(RECOVERY_TOP_START).def \
        $(ECO_PARTITION_VIEWS)) $(RECOVERY_TOP_NETS).tcl $(RECOVERY_TOP_SPARES) \
        eco/metal_eco.tcl eco/cut_branches.py $(LATE_COMMON) $(FLOW_DIR)/fayette_core/settings.tcl \
        $(FLOW_DIR)/fayette_core/corners.tcl $(fayette_core_SDC)
	@rm -rf $(RECOVERY_TOP)/final $(RECOVERY_TOP)/views $(RECOVERY_TOP_FILL).*
	@echo "fayette_core: metal-only change of release 1.4"
	$(call metal_step,eco/metal_eco.tcl,$(RECOVERY_TOP_START).odb,$(RECOVERY_TOP_STAGE),\
	    REVISION_NETS=$(RECOVERY_TOP_NETS).tcl SPARES_FILE=$(RECOVERY_TOP_SPARES) \
	    START_DEF=$(RECOVERY_TOP_START).def $(RECOVERY_TOP_CHANGE))
	@cat $(RECOVERY_TOP_STAGE).rpt

# Release 1.3's fill rules of Metal1 to Metal3
RECOVERY_TOP_FILL_RULES := $(METAL_TOP)/route/fill_rules_lower.json

$(RECOVERY_TOP_FILL).odb: $(RECOVERY_TOP_STAGE).odb $(call released,$(RECOVERY_TOP_FILL_RULES)) \
        eco/metal_fill.tcl $(FLOW_DIR)/common/fill.tcl eco/compare_layers.py
	@echo "fayette_core: metal-only fill of release 1.4"
	$(call metal_step,eco/metal_fill.tcl,$(RECOVERY_TOP_STAGE).odb,$(RECOVERY_TOP_FILL),\
	    METAL_NETS=$(RECOVERY_TOP_STAGE).nets METAL_FILL_RULES=$(RECOVERY_TOP_FILL_RULES))
	@$(PYTHON) eco/compare_layers.py --lef $(METAL_TECH_LEF) --before $(RECOVERY_TOP_START).def \
	    --after $(RECOVERY_TOP_FILL).def --layers $(METAL_HELD) --report $(RECOVERY_TOP_FILL).layers.rpt \
	    || { rm -f $@; exit 1; }

recovery-top-stage: $(RECOVERY_TOP_STAGE).odb
recovery-top-fill: $(RECOVERY_TOP_FILL).odb

# ============================================================================
# Final stage, GDS, trunk report and picture
# ============================================================================
# Release 1.1's rules with the release's folder as build folder and release
# 1.4's partition, whose views time the final stage and whose GDS goes into
# the top's. The filled database stands in for the fill stage, and the
# partition's files, which the inner make must not remake, are given with -o.
# The inner make then sees no reason to run the final stage again, so the
# rule removes the top's files first.
RECOVERY_TOP_PARTITION_FILES := $(addprefix $(RECOVERY_TOP_PARTITION)/,final/14_final.odb final/14_final.def \
                                final/beacon_group.gds views/beacon_group.lef \
                                $(foreach corner,$(VIEW_CORNERS),views/beacon_group_$(corner).lib))
RECOVERY_TOP_MAKE = $(MAKE) --no-print-directory BUILD=$(RECOVERY_DIR) BUILD_DIR=$(RECOVERY_DIR) \
                    PARTITION_BUILD=$(RECOVERY_TOP_PARTITION) PARTITION_VIEW_DIR=$(RECOVERY_TOP_PARTITION)/views \
                    -o $(RECOVERY_TOP_FILL).odb $(addprefix -o ,$(RECOVERY_TOP_PARTITION_FILES))

RECOVERY_TOP_FILES := $(RECOVERY_TOP)/final/13_final.odb $(RECOVERY_TOP)/final/fayette_core.gds

$(RECOVERY_TOP)/final/13_final.def $(RECOVERY_TOP)/final/13_final.v: | $(RECOVERY_TOP)/final/13_final.odb ;

# The partition folder that the final stage took. The note is written again
# only when the folder changes, so that a top built on release 1.2's
# partition, before release 1.4's was there, is built again on the right one.
RECOVERY_TOP_PARTITION_NOTE := $(RECOVERY_TOP)/final/partition.txt
RECOVERY_TOP_PARTITION_NOTED := $(file < $(RECOVERY_TOP_PARTITION_NOTE))

$(RECOVERY_TOP_PARTITION_NOTE): $(if $(filter $(RECOVERY_TOP_PARTITION),$(RECOVERY_TOP_PARTITION_NOTED)),,recovery-top-partition-check)
	@mkdir -p $(@D)
	@echo $(RECOVERY_TOP_PARTITION) > $@

.PHONY: recovery-top-partition-check
recovery-top-partition-check: ;

$(RECOVERY_TOP_FILES) &: $(RECOVERY_TOP_FILL).odb $(RECOVERY_TOP_PARTITION_FILES) $(RECOVERY_TOP_PARTITION_NOTE)
	@rm -f $(RECOVERY_TOP_FILES)
	@$(RECOVERY_TOP_MAKE) gds-fayette_core

recovery-top-layout: recovery-top-synth $(RECOVERY_TOP_FILES)
	@$(RECOVERY_TOP_MAKE) trunk-report-fayette_core route-picture-fayette_core

# Picture of the change's wires, over the west strip by the register bank
RECOVERY_TOP_PICTURE := $(RECOVERY_TOP)/final/fayette_core_recovery.png
RECOVERY_TOP_PICTURE_CELLS := spare_buf_1_21 spare_or2_1_19 spare_mux2_1_19 spare_mux2_1_20 \
                              spare_mux2_1_21 spare_xor2_1_20 u_apb_regfile.u_registers.response_data*

$(RECOVERY_TOP_PICTURE): $(RECOVERY_TOP)/final/13_final.odb eco/metal_picture.tcl
	@DESIGN=fayette_core FLOW_DIR=$(FLOW_DIR) KIT_DIR=$(KIT_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	 EXTRA_LEFS="$(RECOVERY_TOP_PARTITION)/views/beacon_group.lef" DEF_FILE=$(RECOVERY_TOP)/final/13_final.def \
	 METAL_NETS=$(RECOVERY_TOP_STAGE).nets METAL_CELLS="$(RECOVERY_TOP_PICTURE_CELLS)" AREA="0 2150 170 2560" \
	 IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	 $(PICTURE_TOOL) -no_init -exit eco/metal_picture.tcl > $@.log 2>&1 || { tail -n 30 $@.log; exit 1; }

recovery-top-picture: $(RECOVERY_TOP_PICTURE)

# ============================================================================
# Against release 1.3
# ============================================================================
# Held layers of the final DEF, cells and ports included
recovery-top-layers: $(RECOVERY_TOP)/final/13_final.def $(call released,$(RECOVERY_TOP_START).def)
	@mkdir -p $(RECOVERY_TOP_COMPARE)
	@$(PYTHON) eco/compare_layers.py --lef $(METAL_TECH_LEF) --before $(RECOVERY_TOP_START).def \
	    --after $(RECOVERY_TOP)/final/13_final.def --layers $(METAL_HELD) \
	    --report $(RECOVERY_TOP_COMPARE)/layers.txt

# Release 1.4's final DEF against release 1.1's must fail on the Metal4
# wires that release 1.2's ECO moved, which every later release keeps
recovery-top-layers-selftest: $(RECOVERY_TOP)/final/13_final.def $(call released,$(TOP_BUILD)/final/13_final.def)
	@mkdir -p $(RECOVERY_TOP_COMPARE)
	@rm -f $(RECOVERY_TOP_COMPARE)/layers_selftest.txt
	@$(PYTHON) eco/compare_layers.py --lef $(METAL_TECH_LEF) --before $(TOP_BUILD)/final/13_final.def \
	    --after $(RECOVERY_TOP)/final/13_final.def --layers $(METAL_HELD) \
	    --report $(RECOVERY_TOP_COMPARE)/layers_selftest.txt > /dev/null; \
	    status=$$?; tail -n 1 $(RECOVERY_TOP_COMPARE)/layers_selftest.txt; \
	    [ $$status -eq 1 ] && grep -q '^LAYERS FAIL$$' $(RECOVERY_TOP_COMPARE)/layers_selftest.txt \
	    && grep -q '^Metal4 .* held$$' $(RECOVERY_TOP_COMPARE)/layers_selftest.txt \
	    && ! grep -q '^Metal4 *[0-9]* *[0-9]* *0  held$$' $(RECOVERY_TOP_COMPARE)/layers_selftest.txt \
	    || { echo "$@: FAIL, release 1.4 against release 1.1 did not fail on Metal4"; exit 1; }
	@echo "$@: PASS, release 1.4 against release 1.1 fails on release 1.2's Metal4 wires as it must"

# GDS against release 1.3's, layer by layer. The partition was laid out
# again, so its cell is left out once its extent and its four instances are
# shown unchanged. The partition is compared and signed off at its own level.
RECOVERY_TOP_GDS_COMPARE = $(PYTHON) eco/compare_gds.py --before $(METAL_TOP)/final/fayette_core.gds \
                           --map $(LAYER_MAP) --allow Metal1 Metal2 Metal3 Via1 Via2 --skip-cell beacon_group

recovery-top-gds-compare: $(RECOVERY_TOP)/final/fayette_core.gds $(call released,$(METAL_TOP)/final/fayette_core.gds)
	@mkdir -p $(RECOVERY_TOP_COMPARE)
	@$(RECOVERY_TOP_GDS_COMPARE) --after $(RECOVERY_TOP)/final/fayette_core.gds \
	    --report $(RECOVERY_TOP_COMPARE)/gds.txt

# A box planted on Metal4 of release 1.4's GDS must fail there alone, so
# that leaving the partition out hides nothing of the top's own layout
recovery-top-gds-selftest: $(RECOVERY_TOP)/final/fayette_core.gds $(call released,$(METAL_TOP)/final/fayette_core.gds)
	@mkdir -p $(RECOVERY_TOP_COMPARE)
	@rm -f $(RECOVERY_TOP_COMPARE)/gds_selftest.txt
	@$(RECOVERY_TOP_GDS_COMPARE) --after $(RECOVERY_TOP)/final/fayette_core.gds --plant 50/0 \
	    --report $(RECOVERY_TOP_COMPARE)/gds_selftest.txt > /dev/null; \
	    status=$$?; tail -n 1 $(RECOVERY_TOP_COMPARE)/gds_selftest.txt; \
	    [ $$status -eq 1 ] && grep -qx 'GDS FAIL: layers outside .* differ: Metal4/drawing (50/0)' \
	        $(RECOVERY_TOP_COMPARE)/gds_selftest.txt \
	    || { echo "$@: FAIL, a box planted on Metal4 was not found there alone"; exit 1; }
	@echo "$@: PASS, a box planted on Metal4 fails the comparison there alone"

endif
