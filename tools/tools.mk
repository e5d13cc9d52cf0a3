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
# Scan is compared in functional mode. The scan outputs leave the reference
# and the netlist's copy, scan_en is held at 0, and test_mode stays free, so
# that the reset bypass is proved in both of its values.
EQ_DIR     ?= $(BUILD)/eq
EQ_WALL    ?= 1200
EQ_THREADS ?= 4
EQ_MEM_GB  ?= 12
EQ_JOB     := python3 tools/eqcheck_job.py

# Cells without logic, taken out of the netlist's copy
EQ_PHYSICAL_CELLS := sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp

beacon_group_DESIGN := designs/beacon_group.json
fayette_core_DESIGN := design.json
design_clocks = $(shell python3 -c 'import json, sys; print(" ".join(clock["port"] for clock in json.load(open(sys.argv[1]))["clocks"]))' $(1))

# $(1): level
define eq_reference
$$(EQ_DIR)/ref/$(1).v: $$($(1)_RTL)
	@mkdir -p $$(@D)
	$$(SYNTH_TOOL) ref --top $(1) $$(addprefix --lib ,$$(SLOW_LIBS)) $$(addprefix --blackbox ,$$($(1)_BOXES)) \
	    --remove-port scan_out --findings $$@.findings -o $$@ $$($(1)_RTL) > $$@.log 2>&1 \
	    || { tail -n 30 $$@.log; exit 1; }
endef
$(foreach level,$(LEVELS),$(eval $(call eq_reference,$(level))))

EQ_WRITE = $(EQ_JOB) write --top $(1) --golden $(EQ_DIR)/ref/$(1).v --candidate $(2) --work $(3) \
           $(addprefix --lib ,$(SLOW_LIBS)) $(addprefix --clock ,$(call design_clocks,$($(1)_DESIGN))) \
           --const scan_en=0 --remove-port scan_out $(addprefix --drop-cell ,$(EQ_PHYSICAL_CELLS)) \
           --no-guess --threads $(EQ_THREADS) --mem $(EQ_MEM_GB)

# $(1): check, $(2): level, $(3): netlist, $(4): more options, $(5): more prerequisites
define eq_check
$$(EQ_DIR)/$(1)/job.yaml: $$(EQ_DIR)/ref/$(2).v $(3) $(5) tools/eqcheck_job.py
	$$(call EQ_WRITE,$(2),$(3),$$(@D)) --wall $$(EQ_WALL) $(4)

# Only exit 0 is a proof. 1 is a difference and 2 no answer, and the
# summary names the points of either.
$$(EQ_DIR)/$(1)/equivalent: $$(EQ_DIR)/$(1)/job.yaml
	@rm -f $$@
	$$(EQ_JOB) run --work $$(@D) --name $(3) --tool $$(EQ_TOOL)
	@echo $(3) > $$@
endef

# Placed partition, guided by the synthesis stages
$(eval $(call eq_check,beacon_group,beacon_group,$(EQ_NETLIST),--hints $(BUILD)/beacon_group/synth/stages,$(BUILD)/beacon_group/synth/beacon_group.v))

# Routed netlists of both levels, the partitions boxed at the top
EQ_FINAL_beacon_group := $(BUILD)/beacon_group/final/14_final.v
EQ_FINAL_fayette_core := $(BUILD)/fayette_core/final/13_final.v
$(foreach level,$(LEVELS),$(eval $(call eq_check,final_$(level),$(level),$(EQ_FINAL_$(level)))))

# ============================================================================
# Equivalence self-test
# ============================================================================
# Each level's routed netlist with one gate changed must end in a difference,
# and the partition under a one-second budget in no answer. Every case must
# fail.
EQ_MUTATE := python3 tests/cases/eq/mutate_gate.py

# $(1): level
define eq_mutant
$$(EQ_DIR)/selftest/$(1)/mutant.v: $$(EQ_FINAL_$(1)) tests/cases/eq/mutate_gate.py
	@mkdir -p $$(@D)
	$$(EQ_MUTATE) $$< $$@

$$(EQ_DIR)/selftest/$(1)/job.yaml: $$(EQ_DIR)/selftest/$(1)/mutant.v $$(EQ_DIR)/ref/$(1).v tools/eqcheck_job.py
	$$(call EQ_WRITE,$(1),$$<,$$(@D)) --wall $$(EQ_WALL)
endef
$(foreach level,$(LEVELS),$(eval $(call eq_mutant,$(level))))

$(EQ_DIR)/selftest/budget/job.yaml: $(EQ_DIR)/ref/beacon_group.v $(EQ_FINAL_beacon_group) tools/eqcheck_job.py
	$(call EQ_WRITE,beacon_group,$(EQ_FINAL_beacon_group),$(@D)) --wall 1

# $(1): case, $(2): verdict that the case must end in
define eq_selftest_case
$(EQ_JOB) run --work $(EQ_DIR)/selftest/$(1) --name $(1) --tool $(EQ_TOOL) > $(EQ_DIR)/selftest/$(1)/case.log 2>&1; \
	status=$$?; \
	if [ $$status -ne 0 ] && grep -q '^verdict *$(2)$$' $(EQ_DIR)/selftest/$(1)/case.log; then \
	    printf '%-16s %s\n' $(1) "fails as it must: $(2)" >> $@.part; \
	    sed -n 's/^why  */    /p' $(EQ_DIR)/selftest/$(1)/case.log >> $@.part; \
	else \
	    cat $(EQ_DIR)/selftest/$(1)/case.log; echo "$(1): expected $(2)"; exit 1; \
	fi
endef

$(EQ_DIR)/selftest/failed: $(foreach case,$(LEVELS) budget,$(EQ_DIR)/selftest/$(case)/job.yaml)
	@rm -f $@ $@.part
	@$(call eq_selftest_case,beacon_group,NOT-EQUIVALENT)
	@$(call eq_selftest_case,fayette_core,NOT-EQUIVALENT)
	@$(call eq_selftest_case,budget,INCONCLUSIVE)
	@mv $@.part $@
