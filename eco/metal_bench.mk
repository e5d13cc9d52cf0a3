# ============================================================================
# metal_bench.mk : release 1.3 testbench on RTL and routed netlists
# ============================================================================

METAL_BENCH_PATCH := eco/revision_bench.patch
METAL_BENCH_OUT   := $(METAL_DIR)/bench
METAL_DESIGN      := $(METAL_DIR)/designs/fayette_core.json

.PHONY: metal-bench-files metal-bench-rtl metal-bench-selftest metal-bench-release12 metal-bench-netlist

# ============================================================================
# Patched bench and design description
# ============================================================================
# Copies of the bench files that the patch touches. The model predicts
# samples and crosspoints only, so it takes no part in the change.
METAL_BENCH_PATCHED := tb/fayette_tb_pkg.sv tb/fayette_tb.sv
METAL_BENCH_FILES   := $(addprefix $(METAL_DIR)/,$(METAL_BENCH_PATCHED))

$(METAL_BENCH_FILES) &: $(METAL_BENCH_PATCHED) $(METAL_BENCH_PATCH)
	@rm -f $(METAL_BENCH_FILES)
	@mkdir -p $(METAL_DIR)/tb
	@cp $(METAL_BENCH_PATCHED) $(METAL_DIR)/tb/
	@patch --quiet --batch --no-backup-if-mismatch --reject-file=- -p1 -d $(METAL_DIR) < $(METAL_BENCH_PATCH) \
	    || { rm -f $(METAL_BENCH_FILES); echo "metal: $(METAL_BENCH_PATCH) does not apply to the bench"; exit 1; }

metal_bench_replace = $(foreach file,$(METAL_BENCH_PATCHED),--bench $(file)=$(METAL_DIR)/$(file))

$(METAL_DESIGN): design.json eco/design.py
	@mkdir -p $(@D)
	@$(PYTHON) eco/design.py $< $@ --replace rtl/beacon_group.sv=$(METAL_DIR)/rtl/beacon_group.sv \
	    --replace rtl/register_bank.sv=$(METAL_DIR)/rtl/register_bank.sv $(metal_bench_replace)

metal-bench-files: $(METAL_RTL_FILES) $(METAL_BENCH_FILES) $(METAL_DESIGN)

# ============================================================================
# Runners
# ============================================================================
# The bench's own runner, given another design description in place of
# design.json, so that the RTL is built and judged as the sign-off bench is
METAL_BENCH_RUN = $(PYTHON) -c 'import json, sys; sys.path.insert(0, "tb"); import run_bench; \
    path = sys.argv.pop(1); run_bench.design = lambda: json.loads(open(path).read()); sys.exit(run_bench.main())'

# Routed top with the partition as release 1.2's RTL
METAL_GATE_RUN = SIM_TOOL=$(SIM_TOOL) KIT_REF=$(KIT_REF) $(PYTHON) tools/gate_bench.py --design $(METAL_DESIGN)

METAL_RELEASE12_NETLIST ?= $(ECO_DIR)/fayette_core/final/13_final.v
METAL_NETLIST           ?= $(METAL_DIR)/fayette_core/final/13_final.v

# ----------------------------------------------------------------------------
# Failure on release 1.2
# ----------------------------------------------------------------------------
# $(1): folder of run logs, $(2): design description. Every run must fail,
# and its first error must be a STATUS read with REVISION at release 1.2's
# 0x00. The first error of each run is kept in revision.txt.
define metal_revision_fails
expected=$$($(PYTHON) -c 'import json, sys; print(len(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(2)); \
	found=0; wrong=0; \
	for log in $(1)/run.*.log; do \
	    [ -f "$$log" ] || continue; \
	    found=$$((found + 1)); \
	    name=$$(basename "$$log" .log); \
	    first=$$(grep -m 1 '^ERROR' "$$log"); \
	    printf '%-34s %s\n' "$${name#run.}" "$${first:-no error}"; \
	    grep -q 'BENCH FAIL' "$$log" \
	        && echo "$$first" | grep -q ': STATUS (004) reads [0-9a-f]*: REVISION is 00, 13 expected$$' \
	        || wrong=$$((wrong + 1)); \
	done > $(1)/revision.txt; \
	cat $(1)/revision.txt; \
	[ -n "$$expected" ] && [ "$$found" -eq "$$expected" ] && [ "$$wrong" -eq 0 ] \
	    || { echo "$@: FAIL, $$found of $${expected:-?} runs logged, $$wrong of them not failing on STATUS.REVISION"; exit 1; }; \
	echo "$@: PASS, all $$found runs fail on STATUS.REVISION at release 1.2's value"
endef

# ============================================================================
# Runs on RTL
# ============================================================================
metal-bench-rtl: metal-bench-files
	@$(METAL_BENCH_RUN) $(METAL_DESIGN) --out $(METAL_BENCH_OUT)/rtl --jobs 4

# The patched bench on release 1.2's RTL
METAL_SELFTEST_DESIGN := $(METAL_BENCH_OUT)/selftest/fayette_core.json

$(METAL_SELFTEST_DESIGN): design.json eco/design.py
	@mkdir -p $(@D)
	@$(PYTHON) eco/design.py $< $@ --replace rtl/beacon_group.sv=$(ECO_RTL) $(metal_bench_replace)

metal-bench-selftest: $(METAL_BENCH_FILES) $(METAL_SELFTEST_DESIGN) $(ECO_RTL)
	@rm -f $(METAL_BENCH_OUT)/selftest/run.*.log
	@$(METAL_BENCH_RUN) $(METAL_SELFTEST_DESIGN) --out $(METAL_BENCH_OUT)/selftest --jobs 4; \
	    $(call metal_revision_fails,$(METAL_BENCH_OUT)/selftest,$(METAL_SELFTEST_DESIGN))

# ============================================================================
# Runs on routed netlists
# ============================================================================
# The netlists are read as they stand and are no prerequisites, so that a
# bench run never starts a layout rebuild, and a missing one fails the run.
metal-bench-release12: $(METAL_BENCH_FILES) $(METAL_DESIGN) $(ECO_RTL_beacon_group)
	@rm -f $(METAL_BENCH_OUT)/release12/run.*.log
	@$(METAL_GATE_RUN) $(addprefix --rtl ,$(ECO_RTL_beacon_group)) --netlist $(METAL_RELEASE12_NETLIST) \
	    --out $(METAL_BENCH_OUT)/release12; \
	    $(call metal_revision_fails,$(METAL_BENCH_OUT)/release12,$(METAL_DESIGN))

metal-bench-netlist: metal-bench-files
	@$(METAL_GATE_RUN) $(addprefix --rtl ,$(call metal_rtl,$(beacon_group_RTL))) --netlist $(METAL_NETLIST) \
	    --out $(METAL_BENCH_OUT)/netlist

# ----------------------------------------------------------------------------
# Four-state check of the control outputs on release 1.3's routed top
# ----------------------------------------------------------------------------
# The xcheck run of the bench (tools/xcheck.sh on the RTL): every reset port
# asserted once from unknown registers, and no unknown host_ready,
# apb_pready, apb_pslverr or dacN_frame after it
.PHONY: metal-xcheck
metal-xcheck: metal-bench-files
	@$(METAL_GATE_RUN) $(addprefix --rtl ,$(call metal_rtl,$(beacon_group_RTL))) --netlist $(METAL_NETLIST) \
	    --plusargs +test=xcheck --out $(METAL_BENCH_OUT)/xcheck
