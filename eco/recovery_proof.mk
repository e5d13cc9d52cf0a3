# ============================================================================
# recovery_proof.mk : proof from reset of release 1.4's partition
# ============================================================================

PROOF_DIR     ?= $(RECOVERY_DIR)/proof
PROOF_SOURCE  := eco/proof
PROOF_DEPTH   ?= 4
PROOF_WALL    ?= 900
YOSYS         ?= yosys
SMTBMC        ?= yosys-smtbmc
PROOF_SOLVER  ?= yices

PROOF_SCRIPTS := $(addprefix $(PROOF_SOURCE)/,models.sv prepare.tcl registers.txt lockstep.py \
                   macro_model.sv recovery_miter.sv miter.tcl prove.py)

.PHONY: recovery-proof recovery-proof-selftest

# The reference is release 1.3's partition RTL: the design's files with the
# memory-idle partition file. The patched design is the list of files of
# release 1.4's partition description.
PROOF_REFERENCE = $(ECO_RTL_beacon_group)
proof_patched   = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

# ============================================================================
# Miter
# ============================================================================
# $(1): folder, $(2): reference files, $(3): patched files
define proof_miter
rm -rf $(1) && mkdir -p $(1) && \
PROOF_MODELS=$(PROOF_SOURCE)/models.sv PROOF_TABLE=$(PROOF_SOURCE)/registers.txt PROOF_FILES="$(2)" \
    PROOF_NAME=reference_group PROOF_OUTPUT=$(1)/reference \
    $(YOSYS) -q -l $(1)/reference.log -c $(PROOF_SOURCE)/prepare.tcl > /dev/null && \
PROOF_MODELS=$(PROOF_SOURCE)/models.sv PROOF_TABLE=$(PROOF_SOURCE)/registers.txt PROOF_FILES="$(3)" \
    PROOF_NAME=patched_group PROOF_OUTPUT=$(1)/patched \
    $(YOSYS) -q -l $(1)/patched.log -c $(PROOF_SOURCE)/prepare.tcl > /dev/null && \
$(PYTHON) $(PROOF_SOURCE)/lockstep.py --reference $(1)/reference.json --patched $(1)/patched.json \
    --table $(PROOF_SOURCE)/registers.txt --designs $(1)/designs.svh --registers $(1)/registers.svh \
    --listing $(1)/registers.txt && \
PROOF_WORK=$(1) PROOF_SOURCE=$(PROOF_SOURCE) $(YOSYS) -q -l $(1)/miter.log -c $(PROOF_SOURCE)/miter.tcl > /dev/null
endef

# $(1): folder, more options of the verdict
define proof_run
$(PYTHON) $(PROOF_SOURCE)/prove.py --model $(1)/miter.smt2 --work $(1) --depth $(PROOF_DEPTH) \
    --wall $(PROOF_WALL) --solver $(PROOF_SOLVER) --smtbmc $(SMTBMC) --summary $(1)/summary.txt $(2)
endef

# ============================================================================
# Proof
# ============================================================================
recovery-proof: $(ECO_RTL) $(RECOVERY_RTL_FILES) $(RECOVERY_DIR)/designs/beacon_group.json $(PROOF_SCRIPTS)
	@$(call proof_miter,$(PROOF_DIR)/main,$(PROOF_REFERENCE),$(call proof_patched,$(RECOVERY_DIR)/designs/beacon_group.json))
	@$(call proof_run,$(PROOF_DIR)/main)

# ============================================================================
# Self-test
# ============================================================================
# Each planted fault is applied to a copy of the patched files, and the
# proof must then fail on one of the named assertions. A pass, an undecided
# run or a failure elsewhere fails the self-test. The first two faults must
# also show a trace from reset, which needs a deeper base case (schedule
# word 0 of beacon 1 is first read 17 cycles after reset). A stage left out
# of its gate group goes wrong only where a token moves alone, as the last
# path of a frame does into the last stage about 275 cycles after reset, so
# that fault is shown failing by the induction alone.
PROOF_FAULTS := tests/cases/recovery_proof

# $(1): fault, $(2): assertions on which it must fail, $(3): more options
define proof_fault
rm -rf $(PROOF_DIR)/selftest/$(1) && mkdir -p $(PROOF_DIR)/selftest/$(1)/copy/rtl && \
cp $(RECOVERY_RTL_FILES) $(PROOF_DIR)/selftest/$(1)/copy/rtl/ && \
patch --quiet --batch --no-backup-if-mismatch --reject-file=- -p1 -d $(PROOF_DIR)/selftest/$(1)/copy \
    < $(PROOF_FAULTS)/$(1).patch && \
$(call proof_miter,$(PROOF_DIR)/selftest/$(1)/miter,$(PROOF_REFERENCE),$(subst $(RECOVERY_DIR)/rtl/,$(PROOF_DIR)/selftest/$(1)/copy/rtl/,$(call proof_patched,$(RECOVERY_DIR)/designs/beacon_group.json))) && \
$(call proof_run,$(PROOF_DIR)/selftest/$(1)/miter,$(addprefix --expect ,$(2)) $(3)) > /dev/null && \
sed -n 's/^verdict *[A-Z]* */$(1): /p' $(PROOF_DIR)/selftest/$(1)/miter/summary.txt >> $(PROOF_DIR)/selftest/verdicts.part || \
{ cat $(PROOF_DIR)/selftest/$(1)/miter/summary.txt 2> /dev/null; echo "$(1): the proof did not fail as it must"; exit 1; }
endef

recovery-proof-selftest: $(ECO_RTL) $(RECOVERY_RTL_FILES) $(RECOVERY_DIR)/designs/beacon_group.json $(PROOF_SCRIPTS) \
        $(wildcard $(PROOF_FAULTS)/*.patch)
	@rm -f $(PROOF_DIR)/selftest/verdicts.part
	@$(call proof_fault,message_any_word,u_message.skip_holds_line u_message.skip_repeats_read,--base-depth 8 --expect-trace)
	@$(call proof_fault,word0_any_beacon,equal_u_chip_generator__enable equal_u_chip_generator__length,--base-depth 18 --expect-trace)
	@$(call proof_fault,stage_group_short,equal_u_sequencer__slot_last_21 psum_valid_equal)
	@mv $(PROOF_DIR)/selftest/verdicts.part $(PROOF_DIR)/selftest/verdicts.txt
	@cat $(PROOF_DIR)/selftest/verdicts.txt
