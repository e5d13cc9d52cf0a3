# ============================================================================
# recovery_bench.mk : release 1.4 testbench and power recovery assertions
# ============================================================================

RECOVERY_BENCH_PATCH := eco/recovery_bench.patch
RECOVERY_BENCH_OUT   := $(RECOVERY_DIR)/bench
RECOVERY_DESIGN      := $(RECOVERY_DIR)/designs/fayette_core.json

.PHONY: recovery-bench recovery-bench-files recovery-bench-rtl recovery-bench-release13 recovery-bench-netlist \
        recovery-xcheck recovery-bench-assert-selftest

# ============================================================================
# Patched bench
# ============================================================================
# Release 1.3's bench patch first, then the one that expects REVISION 0x14
$(RECOVERY_BENCH_FILES) &: $(RECOVERY_BENCH_PATCHED) $(METAL_BENCH_PATCH) $(RECOVERY_BENCH_PATCH)
	@rm -f $(RECOVERY_BENCH_FILES)
	@mkdir -p $(RECOVERY_DIR)/tb
	@cp $(RECOVERY_BENCH_PATCHED) $(RECOVERY_DIR)/tb/
	@for patch in $(METAL_BENCH_PATCH) $(RECOVERY_BENCH_PATCH); do \
	    patch --quiet --batch --no-backup-if-mismatch --reject-file=- -p1 -d $(RECOVERY_DIR) < $$patch \
	        || { rm -f $(RECOVERY_BENCH_FILES); echo "recovery: $$patch does not apply to the bench"; exit 1; }; \
	done

# The sign-off bench may not reach inside the design, which a bind does,
# so the assertions stay out of both design descriptions. They are added
# only to the description that the runs below build.
RECOVERY_BENCH_ADD :=

recovery-bench-files: recovery-rtl $(RECOVERY_BENCH_FILES)

# ============================================================================
# Assertions
# ============================================================================
RECOVERY_CHECKS := tb/eco/recovery_pkg.sv tb/eco/recovery_message_check.sv tb/eco/recovery_schedule_check.sv \
                   tb/eco/recovery_stage_check.sv tb/eco/recovery_rotator_check.sv tb/eco/recovery_report.sv \
                   tb/eco/recovery_bind.sv

RECOVERY_ASSERT_DESIGN := $(RECOVERY_BENCH_OUT)/assert/fayette_core.json

$(RECOVERY_ASSERT_DESIGN): $(RECOVERY_DESIGN) eco/design.py eco/recovery_bench.mk
	@mkdir -p $(@D)
	@$(PYTHON) eco/design.py $< $@ $(addprefix --bench-add ,$(RECOVERY_CHECKS))

# The bench's own runner, given another design description in place of
# design.json, as release 1.3's targets use it
RECOVERY_BENCH_RUN = $(PYTHON) -c 'import json, sys; sys.path.insert(0, "tb"); import run_bench; \
    path = sys.argv.pop(1); run_bench.design = lambda: json.loads(open(path).read()); sys.exit(run_bench.main())'

# ============================================================================
# Runs on RTL
# ============================================================================
# Every run of the release with the assertions bound into all four
# partitions. The runner lists each assertion's count as a FIGURE line.
recovery-bench-rtl: recovery-bench-files $(RECOVERY_ASSERT_DESIGN) $(RECOVERY_CHECKS)
	@$(RECOVERY_BENCH_RUN) $(RECOVERY_ASSERT_DESIGN) --out $(RECOVERY_BENCH_OUT)/rtl --jobs 4

# ----------------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------------
# The faults patch goes onto a copy of the recovery RTL, and each case of
# cases.txt must end with its first error from the assertion that it names
RECOVERY_FAULTS       := tests/cases/recovery/faults.patch
RECOVERY_FAULT_CASES  := tests/cases/recovery/cases.txt
RECOVERY_FAULT_DIR    := $(RECOVERY_BENCH_OUT)/selftest
RECOVERY_FAULT_FILES  := $(addprefix $(RECOVERY_FAULT_DIR)/,$(filter-out rtl/beacon_group.sv rtl/register_bank.sv,$(RECOVERY_PATCHED)))
RECOVERY_FAULT_DESIGN := $(RECOVERY_FAULT_DIR)/fayette_core.json

$(RECOVERY_FAULT_FILES) &: $(RECOVERY_RTL_FILES) $(RECOVERY_FAULTS)
	@rm -f $(RECOVERY_FAULT_FILES)
	@mkdir -p $(RECOVERY_FAULT_DIR)/rtl
	@cp $(patsubst $(RECOVERY_FAULT_DIR)/%,$(RECOVERY_DIR)/%,$(RECOVERY_FAULT_FILES)) $(RECOVERY_FAULT_DIR)/rtl/
	@patch --quiet --batch --no-backup-if-mismatch --reject-file=- -p1 -d $(RECOVERY_FAULT_DIR) < $(RECOVERY_FAULTS) \
	    || { rm -f $(RECOVERY_FAULT_FILES); echo "recovery: $(RECOVERY_FAULTS) does not apply"; exit 1; }

$(RECOVERY_FAULT_DESIGN): $(RECOVERY_ASSERT_DESIGN) eco/design.py
	@$(PYTHON) eco/design.py $< $@ \
	    $(foreach file,$(RECOVERY_FAULT_FILES),--replace $(patsubst $(RECOVERY_FAULT_DIR)/%,$(RECOVERY_DIR)/%,$(file))=$(file))

recovery-bench-assert-selftest: recovery-bench-files $(RECOVERY_FAULT_FILES) $(RECOVERY_FAULT_DESIGN) $(RECOVERY_CHECKS)
	@$(PYTHON) tb/eco/recovery_selftest.py --design $(RECOVERY_FAULT_DESIGN) --cases $(RECOVERY_FAULT_CASES) \
	    --out $(RECOVERY_FAULT_DIR) --jobs 4

# ----------------------------------------------------------------------------
# Sign-off sequence
# ----------------------------------------------------------------------------
# The two RTL targets one after the other, since each builds its own bench
# on four cores
recovery-bench:
	@$(MAKE) --no-print-directory recovery-bench-rtl
	@$(MAKE) --no-print-directory recovery-bench-assert-selftest

# ============================================================================
# Runs on routed netlists
# ============================================================================
# The netlists are read as they stand and are no prerequisites, so that a
# bench run never starts a layout rebuild, and a missing one fails the run.
RECOVERY_GATE_RUN = SIM_TOOL=$(SIM_TOOL) KIT_REF=$(KIT_REF) $(PYTHON) tools/gate_bench.py --design $(RECOVERY_DESIGN)

RECOVERY_RELEASE13_NETLIST ?= $(METAL_NETLIST)
RECOVERY_NETLIST           ?= $(RECOVERY_DIR)/fayette_core/final/13_final.v
RECOVERY_GROUP_NETLIST     ?= $(RECOVERY_DIR)/beacon_group/final/14_final.v

# ----------------------------------------------------------------------------
# Failure on release 1.3
# ----------------------------------------------------------------------------
# Release 1.3's routed top with release 1.2's partition RTL. Every run must
# fail, and its first error must be a STATUS read with REVISION at 0x13.
# The first error of each run is kept in revision.txt.
define recovery_revision_fails
expected=$$($(PYTHON) -c 'import json, sys; print(len(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(2)); \
	found=0; wrong=0; \
	for log in $(1)/run.*.log; do \
	    [ -f "$$log" ] || continue; \
	    found=$$((found + 1)); \
	    name=$$(basename "$$log" .log); \
	    first=$$(grep -m 1 '^ERROR' "$$log"); \
	    printf '%-34s %s\n' "$${name#run.}" "$${first:-no error}"; \
	    grep -q 'BENCH FAIL' "$$log" \
	        && echo "$$first" | grep -q ': STATUS (004) reads [0-9a-f]*: REVISION is 13, 14 expected$$' \
	        || wrong=$$((wrong + 1)); \
	done > $(1)/revision.txt; \
	cat $(1)/revision.txt; \
	[ -n "$$expected" ] && [ "$$found" -eq "$$expected" ] && [ "$$wrong" -eq 0 ] \
	    || { echo "$@: FAIL, $$found of $${expected:-?} runs logged, $$wrong of them not failing on STATUS.REVISION"; exit 1; }; \
	echo "$@: PASS, all $$found runs fail on STATUS.REVISION at release 1.3's value"
endef

recovery-bench-release13: recovery-bench-files $(ECO_RTL_beacon_group)
	@rm -f $(RECOVERY_BENCH_OUT)/release13/run.*.log
	@$(RECOVERY_GATE_RUN) $(addprefix --rtl ,$(ECO_RTL_beacon_group)) --netlist $(RECOVERY_RELEASE13_NETLIST) \
	    --out $(RECOVERY_BENCH_OUT)/release13; \
	    $(call recovery_revision_fails,$(RECOVERY_BENCH_OUT)/release13,$(RECOVERY_DESIGN))

# ----------------------------------------------------------------------------
# Release 1.4's routed levels
# ----------------------------------------------------------------------------
# The top's netlist with the partition's routed netlist in place of its RTL
recovery-bench-netlist: recovery-bench-files
	@test -f $(RECOVERY_GROUP_NETLIST) || { echo "$@: FAIL, the partition netlist $(RECOVERY_GROUP_NETLIST) is missing"; exit 1; }
	@$(RECOVERY_GATE_RUN) --rtl $(RECOVERY_GROUP_NETLIST) --netlist $(RECOVERY_NETLIST) \
	    --out $(RECOVERY_BENCH_OUT)/netlist

# Four-state check of the control outputs on release 1.4's routed top,
# with the partition as its patched RTL, as release 1.3's check has it
recovery-xcheck: recovery-bench-files
	@$(RECOVERY_GATE_RUN) $(addprefix --rtl ,$(RECOVERY_RTL_beacon_group)) --netlist $(RECOVERY_NETLIST) \
	    --plusargs +test=xcheck --out $(RECOVERY_BENCH_OUT)/xcheck
