# ============================================================================
# memory.mk : March C- memory test of the block's macros
# ============================================================================

BUILD                 ?= build
DFT_DIR               ?= $(BUILD)/dft
DFT_TOP_NETLIST       ?= $(BUILD)/recovery/fayette_core/final/13_final.v
DFT_PARTITION_NETLIST ?= $(BUILD)/recovery/beacon_group/final/14_final.v
KIT_REF               ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref

MEMORY_DIR      := $(DFT_DIR)/memory
MEMORY_SELFTEST := $(MEMORY_DIR)/selftest
MEMORY_MODELS   := $(MEMORY_DIR)/models
MEMORY_CASE     := tests/cases/dft/memory/small_block.py

# Both scripts run in one Python thread
MEMORY_RUN := OMP_NUM_THREADS=1 python3

.PHONY: dft-memory dft-memory-models dft-memory-selftest

# ----------------------------------------------------------------------------
# Patterns, reach and macro-pin faults
# ----------------------------------------------------------------------------
# The routed netlists are read in place and are no prerequisites, so that
# this target never starts a layout rebuild. A missing one fails the run.
dft-memory:
	@test -f $(DFT_TOP_NETLIST) || { echo "$@: FAIL, $(DFT_TOP_NETLIST) is missing"; exit 1; }
	@test -f $(DFT_PARTITION_NETLIST) || { echo "$@: FAIL, $(DFT_PARTITION_NETLIST) is missing"; exit 1; }
	@mkdir -p $(MEMORY_DIR)
	@rm -f $(MEMORY_DIR)/memory.pat $(MEMORY_DIR)/macro_faults.txt
	$(MEMORY_RUN) dft/march.py --top $(DFT_TOP_NETLIST) --partition $(DFT_PARTITION_NETLIST) \
	    --out $(MEMORY_DIR) --cache $(MEMORY_DIR)/flat.pkl
	$(MEMORY_RUN) dft/macro_faults.py --plan $(MEMORY_DIR)/memory_plan.pkl \
	    --patterns $(MEMORY_DIR)/memory.pat --out $(MEMORY_DIR)/macro_faults.txt
	@echo "$@: PASS"

# ----------------------------------------------------------------------------
# Macro models with one planted fault
# ----------------------------------------------------------------------------
dft-memory-models:
	@rm -rf $(MEMORY_MODELS)
	$(MEMORY_RUN) dft/macro_model.py --kit $(KIT_REF)/sg13g2_sram/verilog --out $(MEMORY_MODELS)
	@test `grep -l 'planted fault' $(MEMORY_MODELS)/*/RM_IHPSG13_1P_core_behavioral_bm_bist.v | wc -l` -eq 7 \
	    || { echo "$@: FAIL, not every class folder holds a planted core model"; exit 1; }
	@echo "$@: PASS"

# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------
# The small block must pass with its two open columns and a fill that opens
# its output clock gate. A data path through logic and a write at the second
# edge must each fail the generator. In its fault list an output register
# with SCE at 1, a write-mask tie at 0 and A_BIST_EN at 1 must be detected and
# a BIST data tie must stay undetected, and a macro whose A_BIST_EN is tied
# high must fail the fault-free run. On the real patterns every planted class
# must fail the memory test, the unreached column must pass as untested, and
# the fault-free model must pass.
dft-memory-selftest: dft-memory
	@rm -rf $(MEMORY_SELFTEST)
	@mkdir -p $(MEMORY_SELFTEST)
	@for variant in good bad_path bad_write bad_tie; do \
	    python3 $(MEMORY_CASE) --variant $$variant --out $(MEMORY_SELFTEST)/$$variant || exit 1; \
	    $(MEMORY_RUN) dft/march.py --top $(MEMORY_SELFTEST)/$$variant/top.v \
	        --partition $(MEMORY_SELFTEST)/$$variant/partition.v --out $(MEMORY_SELFTEST)/$$variant/out \
	        > $(MEMORY_SELFTEST)/$$variant.log 2>&1; \
	    echo $$? > $(MEMORY_SELFTEST)/$$variant.status; \
	done
	@grep -q '^0$$' $(MEMORY_SELFTEST)/good.status \
	    && grep -q '^Cells unreached  *512$$' $(MEMORY_SELFTEST)/good/out/memory_reach.rpt \
	    && grep -q 'dout_gate: u_group0/run_reg' $(MEMORY_SELFTEST)/good/out/memory.rpt \
	    || { cat $(MEMORY_SELFTEST)/good.log; echo "$@: FAIL, the small block does not pass as expected"; exit 1; }
	@echo "small block: PASS, 512 unreached cells, fill opens the output clock gate"
	@! grep -q '^0$$' $(MEMORY_SELFTEST)/bad_path.status \
	    && grep -q 'A_DIN\[5\]: path from its register stops at u_group0/mask_din_5' $(MEMORY_SELFTEST)/bad_path.log \
	    || { cat $(MEMORY_SELFTEST)/bad_path.log; echo "$@: FAIL, a data path through logic was not refused"; exit 1; }
	@echo "data path through logic: refused as expected"
	@! grep -q '^0$$' $(MEMORY_SELFTEST)/bad_write.status \
	    && grep -q 'meets read condition write u_group0/u_message_sram.u_macro' $(MEMORY_SELFTEST)/bad_write.log \
	    || { cat $(MEMORY_SELFTEST)/bad_write.log; echo "$@: FAIL, a write at the second edge was not refused"; exit 1; }
	@echo "write at the second edge: refused as expected"
	$(MEMORY_RUN) dft/macro_faults.py --plan $(MEMORY_SELFTEST)/good/out/memory_plan.pkl \
	    --patterns $(MEMORY_SELFTEST)/good/out/memory.pat --out $(MEMORY_SELFTEST)/good/out/macro_faults.txt
	@grep -q '^u_group0/enable_gate/A sa0 undetected untestable under the test constraints' \
	    $(MEMORY_SELFTEST)/good/out/macro_faults.txt \
	    && grep -q '^u_group0/dout_0_reg/D sa1 detected ' $(MEMORY_SELFTEST)/good/out/macro_faults.txt \
	    || { echo "$@: FAIL, the small block's macro-pin faults are not classed as expected"; exit 1; }
	@grep -q '^u_group0/dout_1_reg/SCE sa1 detected ' $(MEMORY_SELFTEST)/good/out/macro_faults.txt \
	    && grep -q '^u_group0/tie_bm_4_cell/L_HI sa0 detected ' $(MEMORY_SELFTEST)/good/out/macro_faults.txt \
	    && grep -q '^u_group0/tie_bist_en_cell/L_LO sa1 detected ' $(MEMORY_SELFTEST)/good/out/macro_faults.txt \
	    && grep -q '^u_group0/tie_bist_din_7_cell/L_LO sa1 undetected .* while A_BIST_EN is 0' \
	        $(MEMORY_SELFTEST)/good/out/macro_faults.txt \
	    || { echo "$@: FAIL, the small block's SCE and tie faults are not classed as expected"; exit 1; }
	@echo "small block: SCE at 1, write-mask tie and A_BIST_EN tie detected, BIST data tie undetected"
	@grep -q '^0$$' $(MEMORY_SELFTEST)/bad_tie.status \
	    && ! $(MEMORY_RUN) dft/macro_faults.py --plan $(MEMORY_SELFTEST)/bad_tie/out/memory_plan.pkl \
	        --patterns $(MEMORY_SELFTEST)/bad_tie/out/memory.pat --out $(MEMORY_SELFTEST)/bad_tie/out/macro_faults.txt \
	        > $(MEMORY_SELFTEST)/bad_tie_faults.log 2>&1 \
	    && grep -q 'FAIL fault-free u_group0/u_message_sram.u_macro' $(MEMORY_SELFTEST)/bad_tie_faults.log \
	    || { cat $(MEMORY_SELFTEST)/bad_tie.log $(MEMORY_SELFTEST)/bad_tie_faults.log; \
	         echo "$@: FAIL, a macro with A_BIST_EN tied high was not refused"; exit 1; }
	@echo "A_BIST_EN tied high: refused as expected"
	$(MEMORY_RUN) dft/macro_faults.py --plan $(MEMORY_DIR)/memory_plan.pkl \
	    --patterns $(MEMORY_DIR)/memory.pat --selftest
	@echo "$@: PASS"
