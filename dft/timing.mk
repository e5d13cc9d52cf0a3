# ============================================================================
# timing.mk : timing of the scan_en and test_mode trees
# ============================================================================

ifndef PNR_TOOL
include tools/tools.mk
endif

BUILD   ?= build
PYTHON  ?= python3
KIT_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref

.PHONY: dft-scan-timing dft-scan-timing-selftest scan-tree-always

# Sessions are made again on every call, so that the check never judges an
# old run
scan-tree-always:

# ============================================================================
# Inputs
# ============================================================================
# Release 1.4's routed netlists, read in place. They are never prerequisites,
# so that no rule here can start a layout. A missing file fails the check.
DFT_TOP_NETLIST       ?= $(BUILD)/recovery/fayette_core/final/13_final.v
DFT_PARTITION_NETLIST ?= $(BUILD)/recovery/beacon_group/final/14_final.v

DFT_DIR       ?= $(BUILD)/dft
SCAN_TREE_DIR := $(DFT_DIR)/timing

# The kit has no memory view at -40 C, so the fast corner takes the -55 C one
SCAN_TREE_MEMORIES := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
SCAN_TREE_LIBS_slow := $(KIT_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(foreach memory,$(SCAN_TREE_MEMORIES),$(KIT_DIR)/sg13g2_sram/lib/$(memory)_slow_1p08V_125C.lib)
SCAN_TREE_LIBS_fast := $(KIT_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $(foreach memory,$(SCAN_TREE_MEMORIES),$(KIT_DIR)/sg13g2_sram/lib/$(memory)_fast_1p32V_m55C.lib)

# The final stages write the SPEF of each corner beside the netlist, scaled
# from one extraction for the maximum and minimum RC
SCAN_TREE_BLOCK_TOP_MODULE          := fayette_core
SCAN_TREE_BLOCK_TOP_NETLIST         := $(DFT_TOP_NETLIST)
SCAN_TREE_BLOCK_TOP_SPEF_slow       := $(DFT_TOP_NETLIST:.v=_slow.spef)
SCAN_TREE_BLOCK_TOP_SPEF_fast       := $(DFT_TOP_NETLIST:.v=_fast.spef)
SCAN_TREE_BLOCK_PARTITION_NETLIST   := $(DFT_PARTITION_NETLIST)
SCAN_TREE_BLOCK_PARTITION_SPEF_slow := $(DFT_PARTITION_NETLIST:.v=_slow.spef)
SCAN_TREE_BLOCK_PARTITION_SPEF_fast := $(DFT_PARTITION_NETLIST:.v=_fast.spef)
SCAN_TREE_BLOCK_PARTITIONS          := u_group0 u_group1 u_group2 u_group3
SCAN_TREE_BLOCK_CLOCKS              := clk_core clk_host clk_apb

# Test-mode constraints without the mode's case analysis. The reset ports
# keep their capture-mode budgets on the clocks of their domains.
SCAN_TREE_SDC := constraints/fayette_core.test.sdc

# The tester's budget on both ports, in the 25 MHz test period
SCAN_TREE_INPUT_DELAY := 12.0
SCAN_TREE_PERIOD      := 40.0

# ============================================================================
# Sessions
# ============================================================================
# Both levels linked flat, each partition instance annotated from the
# partition's own parasitics, one corner a session
# $(1) design (BLOCK, CASE or ABSENT), $(2) corner, $(3) SDC, $(4) input delay,
# $(5) output without its extension
define scan_tree_session
mkdir -p $(dir $(5)); rm -f $(5).fig $(5).rpt; \
LIBERTY_FILES="$(SCAN_TREE_LIBS_$(2))" TOP_DESIGN=$(SCAN_TREE_$(1)_TOP_MODULE) \
 PARTITION_NETLIST=$(SCAN_TREE_$(1)_PARTITION_NETLIST) PARTITION_SPEF=$(SCAN_TREE_$(1)_PARTITION_SPEF_$(2)) \
 PARTITION_INSTANCES="$(SCAN_TREE_$(1)_PARTITIONS)" \
 TOP_NETLIST=$(SCAN_TREE_$(1)_TOP_NETLIST) TOP_SPEF=$(SCAN_TREE_$(1)_TOP_SPEF_$(2)) SDC_FILE=$(3) \
 CLOCK_NAME=clk_core CONTROL_INPUT_DELAY=$(4) FIGURES=$(5).fig PATH_REPORT=$(5).rpt \
 $(PNR_TOOL) -exit -no_init flow/checks/scan_tree_timing.tcl > $(5).log 2>&1 \
 || echo "$(notdir $(5)): the session stopped, see $(5).log"
endef

# $(1) design, $(2) input delay, $(3) slow and fast figures
scan_tree_check = $(PYTHON) dft/check_scan_tree.py --top-netlist $(SCAN_TREE_$(1)_TOP_NETLIST) \
    --partition-netlist $(SCAN_TREE_$(1)_PARTITION_NETLIST) $(SCAN_TREE_$(1)_MODULES) \
    $(addprefix --partition ,$(SCAN_TREE_$(1)_PARTITIONS)) $(addprefix --clock ,$(SCAN_TREE_$(1)_CLOCKS)) \
    --input-delay $(2) --period $(SCAN_TREE_PERIOD) $(3)

SCAN_TREE_BLOCK_MODULES := --cache $(SCAN_TREE_DIR)/flat.pkl

# ----------------------------------------------------------------------------
# Routed block, setup and hold at both corners
# ----------------------------------------------------------------------------
SCAN_TREE_FIGURES := $(SCAN_TREE_DIR)/block_slow.fig $(SCAN_TREE_DIR)/block_fast.fig

$(SCAN_TREE_DIR)/block_%.fig: scan-tree-always
	@$(call scan_tree_session,BLOCK,$*,$(SCAN_TREE_SDC),$(SCAN_TREE_INPUT_DELAY),$(basename $@))

dft-scan-timing: $(SCAN_TREE_FIGURES)
	@status=0; $(call scan_tree_check,BLOCK,$(SCAN_TREE_INPUT_DELAY),$^) > $(SCAN_TREE_DIR)/scan_tree.txt \
	    || status=$$?; cat $(SCAN_TREE_DIR)/scan_tree.txt; exit $$status

# ============================================================================
# Self-test
# ============================================================================
# A top with two partition instances that holds one endpoint of every group
SCAN_TREE_CASE                      := tests/cases/dft/scan_tree
SCAN_TREE_CASE_DIR                  := $(SCAN_TREE_DIR)/selftest

SCAN_TREE_CASE_TOP_MODULE           := tree_case
SCAN_TREE_CASE_TOP_NETLIST          := $(SCAN_TREE_CASE)/tree_case.v
SCAN_TREE_CASE_TOP_SPEF_slow        := $(SCAN_TREE_CASE)/tree_case.spef
SCAN_TREE_CASE_TOP_SPEF_fast        := $(SCAN_TREE_CASE)/tree_case.spef
SCAN_TREE_CASE_PARTITION_NETLIST    := $(SCAN_TREE_CASE)/tree_group.v
SCAN_TREE_CASE_PARTITION_SPEF_slow  := $(SCAN_TREE_CASE)/tree_group.spef
SCAN_TREE_CASE_PARTITION_SPEF_fast  := $(SCAN_TREE_CASE)/tree_group.spef
SCAN_TREE_CASE_PARTITIONS           := u_group0 u_group1
SCAN_TREE_CASE_CLOCKS               := clk_core clk_host
SCAN_TREE_CASE_MODULES              := --top-module tree_case --partition-module tree_group

# The same case with the top's parasitics of the slow corner missing
$(foreach name,TOP_MODULE TOP_NETLIST TOP_SPEF_fast PARTITION_NETLIST PARTITION_SPEF_slow \
    PARTITION_SPEF_fast PARTITIONS CLOCKS MODULES,\
    $(eval SCAN_TREE_ABSENT_$(name) := $(SCAN_TREE_CASE_$(name))))
SCAN_TREE_ABSENT_TOP_SPEF_slow := $(SCAN_TREE_CASE)/absent.spef

# $(1) case, $(2) design, $(3) SDC, $(4) input delay
define scan_tree_case_sessions
$(call scan_tree_session,$(2),slow,$(3),$(4),$(SCAN_TREE_CASE_DIR)/$(1)/slow); \
$(call scan_tree_session,$(2),fast,$(3),$(4),$(SCAN_TREE_CASE_DIR)/$(1)/fast)
endef

# A good case must pass. A bad one must fail on the item named, so that it
# cannot pass by failing on something else.
# $(1) case, $(2) input delay, $(3) item that must fail, or PASS
define scan_tree_expect
folder=$(SCAN_TREE_CASE_DIR)/$(1); status=0; \
$(call scan_tree_check,CASE,$(2),$$folder/slow.fig $$folder/fast.fig) > $$folder/check.txt 2>&1 || status=$$?; \
if [ "$(3)" = PASS ]; then \
    if [ $$status -eq 0 ] && tail -n 1 $$folder/check.txt | grep -q ': PASS$$'; then \
        printf '%-12s %s\n' $(1) "passes as it must"; \
    else \
        cat $$folder/check.txt; echo "$(1): the good case must pass"; exit 1; \
    fi; \
elif [ $$status -ne 0 ] && grep -q '^FAIL $(3) ' $$folder/check.txt; then \
    printf '%-12s %s\n' $(1) "fails as it must: $$(grep -m 1 '^FAIL $(3) ' $$folder/check.txt | sed 's/^FAIL *//; s/   */: /')"; \
else \
    cat $$folder/check.txt; echo "$(1): expected a failure of $(3)"; exit 1; \
fi
endef

# Cases: the good one, the tester's budget at 39 ns, a false path that hides
# one flop's scan enable, one that hides the only clock gate's test pin, a
# missing parasitics file, and a session that stopped before its end
dft-scan-timing-selftest:
	@$(call scan_tree_case_sessions,good,CASE,$(SCAN_TREE_CASE)/tree_case.sdc,$(SCAN_TREE_INPUT_DELAY))
	@$(call scan_tree_case_sessions,late,CASE,$(SCAN_TREE_CASE)/tree_case.sdc,39.0)
	@$(call scan_tree_case_sessions,hidden,CASE,$(SCAN_TREE_CASE)/tree_case_cut.sdc,$(SCAN_TREE_INPUT_DELAY))
	@$(call scan_tree_case_sessions,no_gate,CASE,$(SCAN_TREE_CASE)/tree_case_gate_cut.sdc,$(SCAN_TREE_INPUT_DELAY))
	@$(call scan_tree_case_sessions,missing,ABSENT,$(SCAN_TREE_CASE)/tree_case.sdc,$(SCAN_TREE_INPUT_DELAY))
	@mkdir -p $(SCAN_TREE_CASE_DIR)/stopped
	@cp $(SCAN_TREE_CASE_DIR)/good/fast.fig $(SCAN_TREE_CASE_DIR)/stopped/fast.fig
	@grep -v '^end$$' $(SCAN_TREE_CASE_DIR)/good/slow.fig > $(SCAN_TREE_CASE_DIR)/stopped/slow.fig
	@$(call scan_tree_expect,good,$(SCAN_TREE_INPUT_DELAY),PASS)
	@$(call scan_tree_expect,late,39.0,slow setup flop_sce)
	@$(call scan_tree_expect,hidden,$(SCAN_TREE_INPUT_DELAY),slow setup flop_sce)
	@$(call scan_tree_expect,no_gate,$(SCAN_TREE_INPUT_DELAY),slow setup gate_sce)
	@$(call scan_tree_expect,missing,$(SCAN_TREE_INPUT_DELAY),slow inputs)
	@$(call scan_tree_expect,stopped,$(SCAN_TREE_INPUT_DELAY),slow inputs)
	@echo "scan tree self-test: PASS"

