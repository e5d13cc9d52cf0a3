# ============================================================================
# bench.mk : testbench runs in both simulators
# ============================================================================

BUILD     ?= build
BENCH_OUT ?= $(BUILD)/tb

.PHONY: bench bench-four-state xcheck

# Every run of design.json, built and run as the sign-off command does
bench:
	python3 tb/run_bench.py --out $(BENCH_OUT)/verilator --jobs 4

# The same runs in the four-state simulator
bench-four-state:
	tools/four_state_bench.sh $(BENCH_OUT)/four_state

# No control output is unknown after reset
xcheck:
	tools/xcheck.sh $(BENCH_OUT)/xcheck
