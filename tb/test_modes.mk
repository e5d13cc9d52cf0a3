# ============================================================================
# test_modes.mk : partition bench through shift, capture and func
# ============================================================================

BUILD              ?= build
KIT_DIR            ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
TEST_MODES_OUT     ?= $(BUILD)/test_modes
TEST_MODES_SEED    ?= 1
TEST_MODES_SECONDS ?= 60
TEST_MODES_JOBS    ?= 4
TEST_MODES_FOUR_STATE ?= tools/test_modes_sim.sh

TEST_MODES_BENCH   := tb/test_modes/beacon_group_test_modes_tb.sv
TEST_MODES_MODELS  := $(addprefix $(KIT_DIR)/sg13g2_sram/verilog/,RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                          RM_IHPSG13_1P_256x64_c2_bm_bist.v RM_IHPSG13_1P_256x32_c2_bm_bist.v) \
                      tb/models/sg13g2_slgcp_1.v

# Partition RTL of each release (release 1.4's copy from eco/recovery.mk,
# which must be included first)
TEST_MODES_RELEASES      := release11 release14
TEST_MODES_RTL_release11  = $(beacon_group_RTL)
TEST_MODES_RTL_release14  = $(RECOVERY_RTL_beacon_group)

TEST_MODES_VARIANTS      := reset_only scan_enable_only
TEST_MODES_SELFTEST      := $(TEST_MODES_OUT)/selftest

# Mode of the cycle in which each variant must first fail
TEST_MODES_FAILS_reset_only       := shift
TEST_MODES_FAILS_scan_enable_only := capture

.PHONY: test-modes test-modes-selftest $(addprefix test-modes-,$(TEST_MODES_RELEASES))

# ============================================================================
# Build and verdicts
# ============================================================================
# $(1): folder, $(2): partition RTL
define test_modes_build
	@rm -rf $(1)/obj
	@mkdir -p $(1)
	@verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
	    --x-initial unique --x-assign unique --top-module beacon_group_test_modes_tb \
	    --Mdir $(1)/obj -o bench -j $(TEST_MODES_JOBS) -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	    $(2) $(TEST_MODES_MODELS) $(TEST_MODES_BENCH) > $(1)/build.log 2>&1 \
	    || { tail -n 20 $(1)/build.log; echo "test-modes: the bench does not build in $(1)"; exit 1; }
endef

# $(1): folder. A time-out ends the run with exit code 124.
test_modes_run = timeout $(TEST_MODES_SECONDS) $(1)/obj/bench +seed=$(TEST_MODES_SEED) > $(1)/run.log 2>&1

# $(1): folder, $(2): partition RTL. The four-state simulator compiles and
# runs at once, and its script writes each failed assertion as one line.
test_modes_four_state_run = $(TEST_MODES_FOUR_STATE) $(1) $(TEST_MODES_SEED) $(2) $(TEST_MODES_MODELS) $(TEST_MODES_BENCH)

# $(1): folder, $(2): name, $(3): run command. The run must exit 0 with the
# bench's PASS line and no error line.
define test_modes_pass
$(3); \
	status=$$?; \
	result=$$(grep -m 1 -E '^TEST MODES (PASS|FAIL)' $(1)/run.log); \
	error=$$(grep -m 1 -E '%Error|%Fatal|^ERROR|^ASSERTION FAILED' $(1)/run.log); \
	if [ $$status -eq 0 ] && [ -z "$$error" ] && echo "$$result" | grep -q '^TEST MODES PASS'; then \
	    echo "$(2): $$result"; \
	else \
	    grep -v '^mode ' $(1)/run.log | tail -n 8; \
	    echo "$(2): FAIL, exit code $$status, $${error:-$${result:-no verdict}}"; \
	    exit 1; \
	fi
endef

# $(1): folder, $(2): name, $(3): mode. The run must stop at the host
# request check of the patched copy of memory_port, in a cycle of that
# mode, which is the last mode line before the first error.
define test_modes_fail
$(call test_modes_run,$(1)); \
	status=$$?; \
	line=$$(grep -n -F 'assert (!(host_request && slot_access));' $(1)/rtl/memory_port.sv | cut -d: -f1); \
	first=$$(grep -m 1 -E '%Error|%Fatal|^ERROR|^TEST MODES' $(1)/run.log); \
	mode=$$(sed -n -e '/%Error\|%Fatal/q' -e 's/^mode \([a-z]*\).*/\1/p' $(1)/run.log | tail -n 1); \
	echo "$(2): exit code $$status, in $${mode:-no mode}: $${first:-no error}"; \
	if [ $$status -eq 0 ] || [ -z "$$line" ] || [ "$$mode" != "$(3)" ] \
	    || ! echo "$$first" | grep -q "memory_port\.sv:$$line: Assertion failed in beacon_group_test_modes_tb\.u_dut\..*_port:" \
	    || ! grep -q -F "%Error: $(1)/rtl/memory_port.sv:$$line: Verilog \$$stop" $(1)/run.log; then \
	    echo "$(2): FAIL, the host request check at memory_port.sv:$${line:-?} did not stop the run in $(3)"; \
	    exit 1; \
	fi
endef

# The same in the four-state simulator, which reports every failed
# assertion and goes on: the first must be the host request check, in a
# cycle of the mode given.
define test_modes_four_state_fail
$(call test_modes_four_state_run,$(1)/four_state,$(4)); \
	status=$$?; \
	line=$$(grep -n -F 'assert (!(host_request && slot_access));' $(1)/rtl/memory_port.sv | cut -d: -f1); \
	first=$$(grep -m 1 -E '^ASSERTION FAILED|^ERROR|^TEST MODES' $(1)/four_state/run.log); \
	mode=$$(sed -n -e '/^ASSERTION FAILED\|^ERROR/q' -e 's/^mode \([a-z]*\).*/\1/p' $(1)/four_state/run.log | tail -n 1); \
	echo "$(2): exit code $$status, in $${mode:-no mode}: $${first:-no error}"; \
	if [ $$status -eq 0 ] || [ -z "$$line" ] || [ "$$mode" != "$(3)" ] \
	    || ! echo "$$first" | grep -q "^ASSERTION FAILED $(1)/rtl/memory_port\.sv:$$line in beacon_group_test_modes_tb\.u_dut\..*_port$$"; then \
	    echo "$(2): FAIL, the host request check at memory_port.sv:$${line:-?} did not fail first in $(3)"; \
	    exit 1; \
	fi
endef

# ============================================================================
# Runs on both releases
# ============================================================================
# The builds go one at a time, since each takes TEST_MODES_JOBS threads
TEST_MODES_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j1

test-modes:
	@$(TEST_MODES_MAKE) -k test-modes-release14 test-modes-release11 \
	    test-modes-four-state-release14 test-modes-four-state-release11

$(TEST_MODES_OUT)/release11/obj/bench: $(TEST_MODES_RTL_release11) $(TEST_MODES_MODELS) $(TEST_MODES_BENCH)
	$(call test_modes_build,$(TEST_MODES_OUT)/release11,$(TEST_MODES_RTL_release11))

$(TEST_MODES_OUT)/release14/obj/bench: $(TEST_MODES_RTL_release14) $(TEST_MODES_MODELS) $(TEST_MODES_BENCH)
	$(call test_modes_build,$(TEST_MODES_OUT)/release14,$(TEST_MODES_RTL_release14))

test-modes-release11 test-modes-release14: test-modes-%: $(TEST_MODES_OUT)/%/obj/bench
	@$(call test_modes_pass,$(TEST_MODES_OUT)/$*,test-modes $*,$(call test_modes_run,$(TEST_MODES_OUT)/$*))

test-modes-four-state-release11 test-modes-four-state-release14: test-modes-four-state-%: \
        $(TEST_MODES_RTL_release11) $(TEST_MODES_RTL_release14) $(TEST_MODES_MODELS) $(TEST_MODES_BENCH)
	@$(call test_modes_pass,$(TEST_MODES_OUT)/four_state/$*,test-modes four-state $*,$(call test_modes_four_state_run,$(TEST_MODES_OUT)/four_state/$*,$(TEST_MODES_RTL_$*)))

# ============================================================================
# Self-test
# ============================================================================
# Each variant is applied to a copy of each release's memory_port and must
# stop the run at the host request check, and fail first there in the
# four-state simulator. Release 1.4's copy takes the same
# patch with the line offset of the power patch.

# $(1): release, $(2): variant
define test_modes_variant
$(TEST_MODES_SELFTEST)/$(1)_$(2)/rtl/memory_port.sv: $(filter %memory_port.sv,$(TEST_MODES_RTL_$(1))) \
        tests/cases/test_modes/$(2).patch
	@rm -f $$@
	@mkdir -p $$(@D)
	@cp $(filter %memory_port.sv,$(TEST_MODES_RTL_$(1))) $$@
	@patch --quiet --batch --no-backup-if-mismatch --reject-file=- -p1 -d $(TEST_MODES_SELFTEST)/$(1)_$(2) \
	    < tests/cases/test_modes/$(2).patch \
	    || { rm -f $$@; echo "test-modes: $(2).patch does not apply to $(1)"; exit 1; }

$(TEST_MODES_SELFTEST)/$(1)_$(2)/obj/bench: $(TEST_MODES_SELFTEST)/$(1)_$(2)/rtl/memory_port.sv \
        $(TEST_MODES_RTL_$(1)) $(TEST_MODES_MODELS) $(TEST_MODES_BENCH)
	$(call test_modes_build,$(TEST_MODES_SELFTEST)/$(1)_$(2),$(patsubst %memory_port.sv,$(TEST_MODES_SELFTEST)/$(1)_$(2)/rtl/memory_port.sv,$(TEST_MODES_RTL_$(1))))
endef

$(foreach release,$(TEST_MODES_RELEASES),$(foreach variant,$(TEST_MODES_VARIANTS),\
    $(eval $(call test_modes_variant,$(release),$(variant)))))

TEST_MODES_CASES := $(foreach release,$(TEST_MODES_RELEASES),$(addprefix $(release)_,$(TEST_MODES_VARIANTS)))

test-modes-selftest:
	@$(TEST_MODES_MAKE) $(foreach release,$(TEST_MODES_RELEASES),$(TEST_MODES_OUT)/$(release)/obj/bench) \
	    $(foreach case,$(TEST_MODES_CASES),$(TEST_MODES_SELFTEST)/$(case)/obj/bench)
	@failed=0; \
	$(foreach release,$(TEST_MODES_RELEASES),( $(call test_modes_pass,$(TEST_MODES_OUT)/$(release),$(release) mended,$(call test_modes_run,$(TEST_MODES_OUT)/$(release))) ) \
	    || failed=$$((failed + 1)); ) \
	$(foreach release,$(TEST_MODES_RELEASES),( $(call test_modes_pass,$(TEST_MODES_OUT)/four_state/$(release),$(release) mended four-state,$(call test_modes_four_state_run,$(TEST_MODES_OUT)/four_state/$(release),$(TEST_MODES_RTL_$(release)))) ) \
	    || failed=$$((failed + 1)); ) \
	$(foreach release,$(TEST_MODES_RELEASES),$(foreach variant,$(TEST_MODES_VARIANTS),\
	    ( $(call test_modes_fail,$(TEST_MODES_SELFTEST)/$(release)_$(variant),$(release) $(variant),$(TEST_MODES_FAILS_$(variant))) ) \
	        || failed=$$((failed + 1)); \
	    ( $(call test_modes_four_state_fail,$(TEST_MODES_SELFTEST)/$(release)_$(variant),$(release) $(variant) four-state,$(TEST_MODES_FAILS_$(variant)),$(patsubst %memory_port.sv,$(TEST_MODES_SELFTEST)/$(release)_$(variant)/rtl/memory_port.sv,$(TEST_MODES_RTL_$(release)))) ) \
	        || failed=$$((failed + 1)); )) \
	[ $$failed -eq 0 ] || { echo "test-modes-selftest: FAIL, $$failed of $(words $(TEST_MODES_RELEASES) $(TEST_MODES_RELEASES) $(TEST_MODES_CASES) $(TEST_MODES_CASES)) cases"; exit 1; }; \
	echo "test-modes-selftest: PASS, the mended RTL passes and each variant stops at the host request check"
