# ============================================================================
# fill_selftest.mk : the fill stage's and the streamers' checks on bad inputs
# ============================================================================
# Each case gives a check of the fill stage or of the GDS streamers an input
# that it must refuse, and passes only if the run fails with that check's
# own message, so that it cannot pass by failing on something else. The
# good cases are the stages of the layout flow themselves. The cases read
# the routed databases, DEFs and GDS of the build (run after the layouts):
#
#   empty layer      partition fill with rules that leave Metal3 out
#   slew report      partition fill whose slew report loses the (VIOLATED)
#                    tag on every pin over the watch limit
#   strap place      top fill with one TopMetal2 strap off the partitions'
#                    strap places
#   fill datatype    partition GDS with a layer map that gives Metal2 no
#                    FILL datatype
#   fill count       partition GDS with a layer map that puts Metal3's fill
#                    on Metal2's FILL datatype
#   block layout     top GDS with a block file that lacks the partition

FILL_SELFTEST := $(BUILD_DIR)/fill_selftest
comma := ,

.PHONY: fill-selftest

# $(1) log, $(2) message that the run must print
define expect_failure
	@grep -q -F -- "$(2)" $(1) \
	    || { tail -n 20 $(1); echo "fill-selftest: FAIL, $(notdir $(1)) lacks: $(2)"; exit 1; }
	@echo "fill-selftest: $(notdir $(basename $(1))) failed as it must: $(2)"
endef

fill-selftest: $(PARTITION_BUILD)/route/13_1_eco.odb $(TOP_BUILD)/route/12_1_eco.odb \
        $(PARTITION_BUILD)/final/14_final.odb $(TOP_BUILD)/final/13_final.odb \
        $(PARTITION_GDS_FILE) $(PARTITION_VIEW_LEF)
	@rm -rf $(FILL_SELFTEST)
	@mkdir -p $(FILL_SELFTEST)/empty_layer $(FILL_SELFTEST)/slew_report $(FILL_SELFTEST)/strap_place
	@# Empty layer: a copy of the flow whose fill rules lack Metal3
	@cp -r $(FLOW_DIR) $(FILL_SELFTEST)/empty_layer/flow
	@$(PYTHON) -c 'import json, sys; rules = json.load(open(sys.argv[1])); del rules["layers"]["Metal3"]; json.dump(rules, open(sys.argv[1], "w"), indent=4)' \
	    $(FILL_SELFTEST)/empty_layer/flow/common/fill_rules.json
	@! DESIGN=beacon_group FLOW_DIR=$(FILL_SELFTEST)/empty_layer/flow KIT_DIR=$(KIT_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	   SDC_FILE=$(beacon_group_SDC) EXTRA_LEFS= EXTRA_LIBS= LAYOUT_OPTIONS=$(LAYOUT_OPTIONS) \
	   STAGE_IN=$(PARTITION_BUILD)/route/13_1_eco.odb STAGE_OUT=$(FILL_SELFTEST)/empty_layer/13_2_fill \
	   $(PNR_TOOL) -exit -no_init $(FILL_SELFTEST)/empty_layer/flow/common/fill.tcl \
	   > $(FILL_SELFTEST)/empty_layer.log 2>&1
	$(call expect_failure,$(FILL_SELFTEST)/empty_layer.log,no fill on Metal3)
	@# Slew report: a copy of the flow that strips the report's violation tags
	@cp -r $(FLOW_DIR) $(FILL_SELFTEST)/slew_report/flow
	@sed -i '/^report_check_types -max_slew -violators > /a exec sed -i {s/ (VIOLATED)$$//} $$slew_report' \
	    $(FILL_SELFTEST)/slew_report/flow/common/fill.tcl
	@grep -A 1 -F 'report_check_types -max_slew -violators' $(FILL_SELFTEST)/slew_report/flow/common/fill.tcl \
	    | grep -q -x -F 'exec sed -i {s/ (VIOLATED)$$//} $$slew_report' \
	    || { echo "fill-selftest: FAIL, the copy's fill.tcl does not strip its slew report"; exit 1; }
	@! DESIGN=beacon_group FLOW_DIR=$(FILL_SELFTEST)/slew_report/flow KIT_DIR=$(KIT_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	   SDC_FILE=$(beacon_group_SDC) EXTRA_LEFS= EXTRA_LIBS= LAYOUT_OPTIONS=$(LAYOUT_OPTIONS) \
	   STAGE_IN=$(PARTITION_BUILD)/route/13_1_eco.odb STAGE_OUT=$(FILL_SELFTEST)/slew_report/13_2_fill \
	   $(PNR_TOOL) -exit -no_init $(FILL_SELFTEST)/slew_report/flow/common/fill.tcl \
	   > $(FILL_SELFTEST)/slew_report.log 2>&1
	$(call expect_failure,$(FILL_SELFTEST)/slew_report.log,pins over 0.6 ns in $(FILL_SELFTEST)/slew_report/13_2_fill.slew.rpt)
	@# Strap place: one more TopMetal2 strap, 20 um above the first
	@DESIGN=fayette_core STAGE_IN=$(TOP_BUILD)/route/12_1_eco.odb STAGE_OUT=$(FILL_SELFTEST)/strap_place/12_1_eco \
	   $(PNR_TOOL) -exit -no_init $(FLOW_DIR)/checks/extra_strap.tcl > $(FILL_SELFTEST)/extra_strap.log 2>&1 \
	   || { tail -n 20 $(FILL_SELFTEST)/extra_strap.log; exit 1; }
	@! DESIGN=fayette_core FLOW_DIR=$(FLOW_DIR) KIT_DIR=$(KIT_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	   SDC_FILE=$(fayette_core_SDC) EXTRA_LEFS= EXTRA_LIBS= LAYOUT_OPTIONS=$(LAYOUT_OPTIONS) \
	   PARTITION_VIEW_DIR=$(PARTITION_VIEW_DIR) \
	   STAGE_IN=$(FILL_SELFTEST)/strap_place/12_1_eco.odb STAGE_OUT=$(FILL_SELFTEST)/strap_place/12_2_fill \
	   $(PNR_TOOL) -exit -no_init $(FLOW_DIR)/common/fill.tcl > $(FILL_SELFTEST)/strap_place.log 2>&1
	$(call expect_failure,$(FILL_SELFTEST)/strap_place.log,lies outside the partition's strap places)
	@# Fill datatype: the kit's layer map without Metal2's FILL entry
	@grep -v -E '^Metal2[[:space:]]+FILL[[:space:]]' $(LAYER_MAP) > $(FILL_SELFTEST)/no_metal2_fill.map
	@! $(PYTHON) $(FLOW_DIR)/common/stream_gds.py --def $(PARTITION_BUILD)/final/14_final.def \
	    $(addprefix --lef ,$(PARTITION_LEFS)) $(addprefix --gds ,$(PARTITION_GDS)) \
	    --map $(FILL_SELFTEST)/no_metal2_fill.map --top beacon_group \
	    --output $(FILL_SELFTEST)/fill_datatype.gds > $(FILL_SELFTEST)/fill_datatype.log 2>&1
	$(call expect_failure,$(FILL_SELFTEST)/fill_datatype.log,fill on Metal2$(comma) which the map gives no FILL datatype)
	@# Fill count: the kit's layer map with Metal3's fill on Metal2's datatype
	@sed -E 's/^(Metal3[[:space:]]+FILL[[:space:]]+)30([[:space:]]+)22/\110\222/' $(LAYER_MAP) > $(FILL_SELFTEST)/shared_fill.map
	@grep -q -E '^Metal3[[:space:]]+FILL[[:space:]]+10[[:space:]]+22' $(FILL_SELFTEST)/shared_fill.map \
	    || { echo "fill-selftest: FAIL, the map's Metal3 FILL entry was not changed"; exit 1; }
	@! $(PYTHON) $(FLOW_DIR)/common/stream_gds.py --def $(PARTITION_BUILD)/final/14_final.def \
	    $(addprefix --lef ,$(PARTITION_LEFS)) $(addprefix --gds ,$(PARTITION_GDS)) \
	    --map $(FILL_SELFTEST)/shared_fill.map --top beacon_group \
	    --output $(FILL_SELFTEST)/fill_count.gds > $(FILL_SELFTEST)/fill_count.log 2>&1
	$(call expect_failure,$(FILL_SELFTEST)/fill_count.log,fill shapes of Metal2 on 10/22$(comma) the DEF has)
	@# Block layout: a block file that holds a memory, not the partition
	@! $(PYTHON) $(FLOW_DIR)/common/merge_gds.py --def $(TOP_BUILD)/final/13_final.def \
	    $(addprefix --lef ,$(TOP_LEFS)) --gds $(KIT_DIR)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	    --block $(SRAM_DIR)/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds --map $(LAYER_MAP) \
	    --top fayette_core --output $(FILL_SELFTEST)/block_layout.gds > $(FILL_SELFTEST)/block_layout.log 2>&1
	$(call expect_failure,$(FILL_SELFTEST)/block_layout.log,cells have no layout: beacon_group)
	@echo "fill-selftest: PASS, 6 bad inputs refused by their own checks"
