# ============================================================================
# tools.mk : commands of the synthesis, layout, simulation and proof tools
# ============================================================================

SYNTH_TOOL ?= gatesyn
PNR_TOOL   ?= laypnr
SIM_TOOL   ?= poppy
EQ_TOOL    ?= eqcheck

KIT_REF    ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
SLOW_LIBS  := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
              $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib \
              $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib

# ============================================================================
# Synthesis
# ============================================================================
SYNTH_SCRIPT := tools/synth.tcl

# $(1): level
define synth_rule
$$(BUILD)/$(1)/synth/$(1).v: $$(SYNTH_SCRIPT) $$($(1)_RTL) $$(CONSTRAINTS)
	@mkdir -p $$(@D)
	$$(SYNTH_TOOL) --run-record $$(@D)/run.json $$(SYNTH_SCRIPT) $(1) $$(@D) constraints/$(1).func.sdc \
	    "$$($(1)_BOXES)" $$($(1)_RTL) > $$(@D)/synth.log 2>&1 \
	    || { tail -n 30 $$(@D)/synth.log; exit 1; }
	@cat $$(@D)/cells.rpt
endef
$(foreach level,$(LEVELS),$(eval $(call synth_rule,$(level))))

# ============================================================================
# Netlist of a placed stage
# ============================================================================
$(BUILD)/beacon_group/place/%.v: $(BUILD)/beacon_group/place/%.odb tools/stage_netlist.tcl
	DB_FILE=$< NETLIST_FILE=$@ $(PNR_TOOL) -exit -no_init tools/stage_netlist.tcl > $@.log 2>&1 \
	    || { tail -n 30 $@.log; exit 1; }

# ============================================================================
# Equivalence
# ============================================================================
# Scan is compared in functional mode: the scan outputs leave both sides and
# the test controls are held at 0.
EQ_WALL    ?= 3600
EQ_THREADS ?= 4

$(BUILD)/eq/beacon_group/ref/beacon_group.v: $(beacon_group_RTL)
	@mkdir -p $(@D)
	$(SYNTH_TOOL) ref --top beacon_group $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
	    --findings $@.findings -o $@ $(beacon_group_RTL) > $(@D)/ref.log 2>&1 \
	    || { tail -n 30 $(@D)/ref.log; exit 1; }

$(BUILD)/eq/beacon_group/job.yaml: $(BUILD)/eq/beacon_group/ref/beacon_group.v $(EQ_NETLIST) \
                                   $(BUILD)/beacon_group/synth/beacon_group.v tools/eqcheck_job.py
	python3 tools/eqcheck_job.py --top beacon_group --golden $< --candidate $(EQ_NETLIST) \
	    --work $(@D) $(addprefix --lib ,$(SLOW_LIBS)) --clock clk_core \
	    --const scan_en=0 --const test_mode=0 --remove-port scan_out \
	    --hints $(BUILD)/beacon_group/synth/stages --wall $(EQ_WALL) --threads $(EQ_THREADS)

# Only exit 0 is a proof; 1 is a difference and 2 no answer
$(BUILD)/eq/beacon_group/equivalent: $(BUILD)/eq/beacon_group/job.yaml
	@rm -f $@
	cd "$$(realpath $(@D))" && $(EQ_TOOL) --config job.yaml > run.log 2>&1 \
	    || { tail -n 5 run.log; echo "equivalence of $(EQ_NETLIST): FAIL"; exit 1; }
	@tail -n 1 $(@D)/run.log
	@echo "equivalence of $(EQ_NETLIST): PASS"
	@echo $(EQ_NETLIST) > $@
