# ============================================================================
# dft.mk : production test of release 1.4's routed block
# ============================================================================

# Release 1.4's routed netlists, read in place and never remade from here
DFT_TOP_NETLIST       ?= $(BUILD)/recovery/fayette_core/final/13_final.v
DFT_PARTITION_NETLIST ?= $(BUILD)/recovery/beacon_group/final/14_final.v
DFT_DIR               ?= $(BUILD)/dft
DFT_THREADS           ?= 8

-include dft/generate.mk
-include dft/memory.mk
-include dft/validate.mk
-include dft/timing.mk

.PHONY: dft dft-selftest
dft: dft-memory dft-generate dft-stil dft-validate dft-scan-timing
dft-selftest: dft-generate-selftest dft-sat-selftest dft-memory-selftest dft-validate-selftest dft-scan-timing-selftest

# The generator counts the memory test's detections, so its list comes first
$(DFT_MEMORY_FAULTS):
	@$(MAKE) --no-print-directory dft-memory

dft-generate dft-generate-repeat: $(DFT_MEMORY_FAULTS)

# The failing cases swap in the planted macro models
dft-validate-selftest: dft-memory-models

# ----------------------------------------------------------------------------
# Solver self-test
# ----------------------------------------------------------------------------
# Small frames with known answers, and bad cases that must fail
.PHONY: dft-sat-selftest
dft-sat-selftest: $(DFT_VENV)
	@PYTHONDONTWRITEBYTECODE=1 $(DFT_PYTHON) tests/cases/dft/sat/run.py
