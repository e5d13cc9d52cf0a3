# ============================================================================
# metal_checks.mk : sign-off and project checks of release 1.3's top
# ============================================================================
# Release 1.1's rules again, on release 1.3's layout, through the release's
# build folder, whose partition is release 1.2's. Floorplan and scan chains
# are release 1.1's, since neither release changes them.

METAL_COMPARE := $(METAL_DIR)/compare

.PHONY: signoff-metal-fayette_core metal-checks metal-scan-shift metal-memory-idle metal-power \
        metal-power-compare metal-current-density metal-handoff metal-layers metal-layers-selftest \
        metal-gds-compare metal-gds-selftest

signoff-metal-fayette_core: metal-layout metal-bench-files $(METAL_COMPARE)/spare_flop_clocks.csv
	signoff run signoff/fayette_core_metal.toml --out $(SIGNOFF_OUT)/fayette_core_metal

# Whether each spare flop's leaf clock is gated, and by which enable, for the
# integration notes; the committed copy is checked by the sign-off run
$(METAL_COMPARE)/spare_flop_clocks.csv: $(ECO_DIR)/beacon_group/final/14_final.v $(METAL_TOP)/final/13_final.v \
        eco/spares/beacon_group.csv eco/spares/fayette_core.csv eco/spare_flop_clocks.py
	@mkdir -p $(@D)
	@$(PYTHON) eco/spare_flop_clocks.py --output $@ \
	    --level beacon_group $(ECO_DIR)/beacon_group/final/14_final.v eco/spares/beacon_group.csv \
	    --level fayette_core $(METAL_TOP)/final/13_final.v eco/spares/fayette_core.csv

METAL_INPUTS = PARTITION_SIGNOFF=$(SIGNOFF_OUT)/beacon_group_eco TOP_SIGNOFF=$(SIGNOFF_OUT)/fayette_core_metal \
               EM_SIGNOFF_beacon_group=$(SIGNOFF_OUT)/beacon_group_eco \
               EM_SIGNOFF_fayette_core=$(SIGNOFF_OUT)/fayette_core_metal \
               HANDOFF_SIGNOFF_PART=$(SIGNOFF_OUT)/beacon_group_eco HANDOFF_SIGNOFF_TOP=$(SIGNOFF_OUT)/fayette_core_metal \
               beacon_group_FLOORPLAN_DB=$(PARTITION_BUILD)/floorplan/1_floorplan.odb \
               fayette_core_FLOORPLAN_DB=$(TOP_BUILD)/floorplan/1_floorplan.odb \
               POWER_CHAINS_beacon_group=$(PARTITION_BUILD)/place/5_scan_stitch.chains.rpt \
               POWER_CHAINS_fayette_core=$(TOP_BUILD)/place/5_scan_stitch.chains.rpt \
               SCAN_CHAINS_beacon_group=$(PARTITION_BUILD)/place/5_scan_stitch.chains.rpt \
               SCAN_CHAINS_fayette_core=$(TOP_BUILD)/place/5_scan_stitch.chains.rpt

metal-checks: | $(METAL_PARTITION)
	@$(METAL_MAKE) $(METAL_INPUTS) checks

metal-scan-shift: | $(METAL_PARTITION)
	@$(METAL_MAKE) $(METAL_INPUTS) SCAN_DB_beacon_group=$(METAL_PARTITION)/final/14_final.odb \
	    SCAN_DB_fayette_core=$(METAL_TOP)/final/13_final.odb scan-shift

# The memory enables at 0 in shift, through release 1.3's routed top
metal-memory-idle:
	@$(MAKE) --no-print-directory MEMORY_IDLE_OUT=$(METAL_DIR)/memory_idle \
	    MEMORY_IDLE_ECO_fayette_core=$(METAL_TOP)/final/13_final.odb memory-idle-eco-fayette_core

metal-power: | $(METAL_PARTITION)
	@$(METAL_MAKE) $(METAL_INPUTS) power-corners power-worst

metal-current-density: | $(METAL_PARTITION)
	@$(METAL_MAKE) $(METAL_INPUTS) current-density

metal-handoff: | $(METAL_PARTITION)
	@$(METAL_MAKE) $(METAL_INPUTS) handoff

# ----------------------------------------------------------------------------
# Against release 1.2
# ----------------------------------------------------------------------------

# Power at every mode and corner; func within 1%
metal-power-compare:
	@mkdir -p $(METAL_COMPARE)
	@$(PYTHON) eco/compare_power.py --shift any --before $(ECO_DIR)/power/power.txt \
	    --after $(METAL_DIR)/power/power.txt > $(METAL_COMPARE)/power.txt; \
	    status=$$?; cat $(METAL_COMPARE)/power.txt; exit $$status

# Held layers of the final DEF, and their check on release 1.1 against 1.2,
# whose ECO moved Metal4 and Metal5 wires, which must fail
metal-layers:
	@mkdir -p $(METAL_COMPARE)
	@$(PYTHON) eco/compare_layers.py --lef $(METAL_TECH_LEF) --before $(METAL_START).def \
	    --after $(METAL_TOP)/final/13_final.def --layers $(METAL_HELD) --report $(METAL_COMPARE)/layers.txt

metal-layers-selftest:
	@mkdir -p $(METAL_COMPARE)
	@$(PYTHON) eco/compare_layers.py --lef $(METAL_TECH_LEF) --before $(TOP_BUILD)/final/13_final.def \
	    --after $(METAL_START).def --layers $(METAL_HELD) --report $(METAL_COMPARE)/layers_selftest.txt \
	    > /dev/null; status=$$?; tail -n 1 $(METAL_COMPARE)/layers_selftest.txt; \
	    [ $$status -eq 1 ] && grep -q '^LAYERS FAIL$$' $(METAL_COMPARE)/layers_selftest.txt \
	    && grep -q '^Metal4 .* held$$' $(METAL_COMPARE)/layers_selftest.txt \
	    && ! grep -q '^Metal4 *[0-9]* *[0-9]* *0  held$$' $(METAL_COMPARE)/layers_selftest.txt \
	    || { echo "$@: FAIL, release 1.2's ECO against release 1.1 did not fail on Metal4"; exit 1; }
	@echo "$@: PASS, release 1.2's ECO against release 1.1 fails on its Metal4 wires as it must"

# GDS of release 1.3 against release 1.2, layer by layer
metal-gds-compare:
	@mkdir -p $(METAL_COMPARE)
	@$(PYTHON) eco/compare_gds.py --before $(ECO_DIR)/fayette_core/final/fayette_core.gds \
	    --after $(METAL_TOP)/final/fayette_core.gds --map $(LAYER_MAP) \
	    --allow Metal1 Metal2 Metal3 Via1 Via2 --report $(METAL_COMPARE)/gds.txt

# A box planted on Metal4 of release 1.2's GDS must fail, and only there
metal-gds-selftest:
	@mkdir -p $(METAL_COMPARE)
	@$(PYTHON) eco/compare_gds.py --before $(ECO_DIR)/fayette_core/final/fayette_core.gds \
	    --after $(ECO_DIR)/fayette_core/final/fayette_core.gds --map $(LAYER_MAP) \
	    --allow Metal1 Metal2 Metal3 Via1 Via2 --plant 50/0 --report $(METAL_COMPARE)/gds_selftest.txt \
	    > /dev/null; status=$$?; tail -n 1 $(METAL_COMPARE)/gds_selftest.txt; \
	    [ $$status -eq 1 ] && grep -qx 'layers that differ: Metal4/drawing (50/0)' $(METAL_COMPARE)/gds_selftest.txt \
	    || { echo "$@: FAIL, a box planted on Metal4 was not found there alone"; exit 1; }
	@echo "$@: PASS, a box planted on Metal4 fails the comparison there alone"

# Picture of the change's wires, over the west strip by the register bank
METAL_PICTURE := $(METAL_TOP)/final/fayette_core_metal.png
METAL_PICTURE_CELLS := spare_mux2_1_19 spare_mux2_1_20 spare_mux2_1_21 spare_xor2_1_20 \
                       u_apb_regfile.u_registers.response_data*

$(METAL_PICTURE): $(METAL_TOP)/final/13_final.odb eco/metal_picture.tcl
	@DESIGN=fayette_core FLOW_DIR=$(FLOW_DIR) KIT_DIR=$(KIT_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	 EXTRA_LEFS="$(ECO_DIR)/beacon_group/views/beacon_group.lef" DEF_FILE=$(METAL_TOP)/final/13_final.def \
	 METAL_NETS=$(METAL_STAGE).nets METAL_CELLS="$(METAL_PICTURE_CELLS)" AREA="0 2150 170 2560" \
	 IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	 $(PICTURE_TOOL) -no_init -exit eco/metal_picture.tcl > $@.log 2>&1 || { tail -n 30 $@.log; exit 1; }

metal-picture: $(METAL_PICTURE)
.PHONY: metal-picture
