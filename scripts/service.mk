# ============================================================================
# service.mk : service-load cases, bench runs and their analysis
# ============================================================================

PYTHON        ?= python3
SERVICE_DIR   ?= $(BUILD)/service
SERVICE_CASES ?= $(SERVICE_DIR)/cases
SERVICE_BENCH ?= $(SERVICE_DIR)/bench
SERVICE_LOADS ?= typical oqpsk biphase unequal spread crosspoint

SERVICE_PROGRAM := $(SERVICE_BENCH)/obj/bench
SERVICE_MODEL   := model/service_cases.py model/make_cases.py model/fayette_model.py

# ============================================================================
# Service-load cases and their bench runs
# ============================================================================
.PHONY: service-cases service-bench service-selftest

service-cases: $(foreach load,$(SERVICE_LOADS),$(SERVICE_CASES)/$(load)/window.txt)

# One load at a time, so that make -j builds them side by side
$(SERVICE_CASES)/%/window.txt: $(SERVICE_MODEL)
	@mkdir -p $(SERVICE_CASES)
	$(PYTHON) model/service_cases.py --span $(INTERP_SPAN) --out $(SERVICE_CASES) $*

# The locked bench as the bench make builds it, in a folder of its own
$(SERVICE_PROGRAM): design.json $(fayette_core_RTL) $(wildcard tb/*.sv) tb/run_bench.py
	$(PYTHON) scripts/service_bench.py --build --out $(SERVICE_BENCH) --jobs 4
	@touch $@

service-bench: service-cases $(SERVICE_PROGRAM)
	$(PYTHON) scripts/service_bench.py --cases $(SERVICE_CASES) --out $(SERVICE_BENCH) --jobs 4 $(SERVICE_LOADS)

service-selftest: $(SERVICE_PROGRAM)
	@mkdir -p $(SERVICE_DIR)/selftest
	$(PYTHON) scripts/service_selftest.py --cases tests/cases/service/cases.txt --built $(SERVICE_DIR)/selftest \
	    --program $(SERVICE_PROGRAM) --log $(SERVICE_DIR)/selftest/case.log

# ============================================================================
# Gate-level activity of the service loads
# ============================================================================
.PHONY: service-activity service-window service-window-selftest

SERVICE_ACTIVITY_DIR ?= $(BUILD)/service/activity
SERVICE_CALIBRATION  := sustained
SERVICE_RUNS          = $(SERVICE_CALIBRATION) $(SERVICE_LOADS)
SERVICE_INSTANCES    ?= u_group0 u_group1 u_group2 u_group3

# Release 1.4's routed netlists, read in place and never remade from here
SERVICE_TOP_NETLIST       ?= $(BUILD)/recovery/fayette_core/final/13_final.v
SERVICE_PARTITION_NETLIST ?= $(BUILD)/recovery/beacon_group/final/14_final.v

# The bench of design.json with release 1.4's copies of the two files that
# its bench patches change. The locked files expect STATUS bits 31:4 at 0
# and fail on REVISION 0x14, with the same stimulus. The copies are read in
# place like the netlists and are no prerequisites, so that no release 1.4
# file is remade from here.
RECOVERY_DIR           ?= $(BUILD)/recovery
RECOVERY_BENCH_PATCHED ?= tb/fayette_tb_pkg.sv tb/fayette_tb.sv
SERVICE_BENCH_LIST     := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
SERVICE_ACTIVITY_BENCH := $(foreach file,$(SERVICE_BENCH_LIST),\
                              $(if $(filter $(file),$(RECOVERY_BENCH_PATCHED)),$(RECOVERY_DIR)/$(file),$(file)))
SERVICE_COUNTERS       := tb/service/macro_count_pkg.sv tb/service/macro_counter.sv tb/service/macro_count_bind.sv

SERVICE_SAIF_DROP     := --drop 'u_count_*'
SERVICE_PERIOD_PS     := 7512
SERVICE_WATCHDOG_US   ?= 4000
SERVICE_PLUSARGS_sustained := +test=workload +period_ns=7.512
service_plusargs = $(or $(SERVICE_PLUSARGS_$(1)),\
                   +test=workload +period_ns=7.512 +cases=$(SERVICE_CASES)/$(1) +watchdog_us=$(SERVICE_WATCHDOG_US))
service_case_window = $(if $(filter $(SERVICE_CALIBRATION),$(1)),,$(SERVICE_CASES)/$(1)/window.txt)

SERVICE_SIM = SIM_TOOL=$(SIM_TOOL) KIT_REF=$(KIT_REF) tools/service_activity.sh \
              --design $(SERVICE_TOP_NETLIST) --partition $(SERVICE_PARTITION_NETLIST) \
              $(addprefix --bench ,$(SERVICE_ACTIVITY_BENCH))

# ----------------------------------------------------------------------------
# Runs of one load
# ----------------------------------------------------------------------------
# The simulator counts activity from a given time to the end of the run, so
# a window [from, to] is the difference of two runs of the same simulation,
# one counting from each end. A first run from time 0 finds the frame grid,
# and all three must count the same accesses in every frame. The window
# opens and closes a quarter period into cycle 0, clear of every clk_core
# edge. The bench stops at the falling edge after the window's last cycle,
# a quarter period after the window, which the second run takes off. The
# sustained workload's window is the whole run, which the first run covers.

# $(1): run
define service_run
$$(SERVICE_ACTIVITY_DIR)/$(1)/grid/macro_frames.csv: tools/service_activity.sh $$(SERVICE_COUNTERS) \
        $$(SERVICE_BENCH_LIST) $$(call service_case_window,$(1))
	@$$(SERVICE_SIM) --out $$(@D) --plusargs "$$(call service_plusargs,$(1))"

$$(SERVICE_ACTIVITY_DIR)/$(1)/window.txt: $$(SERVICE_ACTIVITY_DIR)/$(1)/grid/macro_frames.csv scripts/service_window.py \
        scripts/service_counts.py $$(call service_case_window,$(1))
	@$$(PYTHON) scripts/service_window.py --frames $$< --saif $$(<D)/activity.saif --period-ps $$(SERVICE_PERIOD_PS) \
	    $$(addprefix --case-window ,$$(call service_case_window,$(1))) --output $$(@D)

ifeq ($(1),$$(SERVICE_CALIBRATION))
$$(SERVICE_ACTIVITY_DIR)/$(1)/activity.saif: $$(SERVICE_ACTIVITY_DIR)/$(1)/window.txt scripts/saif_window.py
	@$$(PYTHON) scripts/saif_window.py $$(@D)/grid/activity.saif --output $$@ $$(SERVICE_SAIF_DROP) \
	    --from-ps "$$$$(awk '$$$$1 == "from_ps" { print $$$$2 }' $$<)" --to-ps "$$$$(awk '$$$$1 == "to_ps" { print $$$$2 }' $$<)"
else
$$(SERVICE_ACTIVITY_DIR)/$(1)/from/macro_frames.csv $$(SERVICE_ACTIVITY_DIR)/$(1)/to/macro_frames.csv: \
        $$(SERVICE_ACTIVITY_DIR)/$(1)/%/macro_frames.csv: $$(SERVICE_ACTIVITY_DIR)/$(1)/window.txt
	@$$(SERVICE_SIM) --out $$(@D) --plusargs "$$(call service_plusargs,$(1))" \
	    --from-ps "$$$$(awk '$$$$1 == "$$*_ps" { print $$$$2 }' $$<)"

$$(SERVICE_ACTIVITY_DIR)/$(1)/activity.saif: $$(SERVICE_ACTIVITY_DIR)/$(1)/from/macro_frames.csv \
        $$(SERVICE_ACTIVITY_DIR)/$(1)/to/macro_frames.csv scripts/saif_window.py
	@for end in from to; do \
	    cmp -s $$(@D)/grid/macro_frames.csv $$(@D)/$$$$end/macro_frames.csv \
	        || { echo "$(1): the run counting from $$$$end counts other accesses than the first run"; exit 1; }; \
	done
	@$$(PYTHON) scripts/saif_window.py $$(@D)/from/activity.saif $$(@D)/to/activity.saif --output $$@ $$(SERVICE_SAIF_DROP) \
	    --from-ps "$$$$(awk '$$$$1 == "from_ps" { print $$$$2 }' $$(@D)/window.txt)" \
	    --to-ps "$$$$(awk '$$$$1 == "to_ps" { print $$$$2 }' $$(@D)/window.txt)"
endif

# Net tables of the top with every instance's nets below it, and of each
# partition instance with the names of the partition's own netlist
$$(SERVICE_ACTIVITY_DIR)/$(1)/fayette_core.nets: $$(SERVICE_ACTIVITY_DIR)/$(1)/activity.saif scripts/saif_nets.py
	@$$(PYTHON) scripts/saif_nets.py $$< --scope fayette_tb/dut --output $$@

$$(SERVICE_ACTIVITY_DIR)/$(1)/u_group%.nets: $$(SERVICE_ACTIVITY_DIR)/$(1)/activity.saif scripts/saif_nets.py
	@$$(PYTHON) scripts/saif_nets.py $$< --scope fayette_tb/dut/u_group$$* --output $$@
endef
$(foreach run,$(SERVICE_RUNS),$(eval $(call service_run,$(run))))

service_tables = $(foreach run,$(1),$(SERVICE_ACTIVITY_DIR)/$(run)/fayette_core.nets \
                     $(foreach instance,$(SERVICE_INSTANCES),$(SERVICE_ACTIVITY_DIR)/$(run)/$(instance).nets))

# ----------------------------------------------------------------------------
# Calibration against sign-off's workload activity
# ----------------------------------------------------------------------------
SERVICE_SIGNOFF_PARTITION_ACTIVITY ?= $(BUILD)/signoff/beacon_group_recovery/activity/activity.tcl
SERVICE_SIGNOFF_TOP_ACTIVITY       ?= $(BUILD)/signoff/fayette_core_recovery/activity/activity.tcl
SERVICE_DUTY_TOLERANCE             ?= 0.2

$(SERVICE_ACTIVITY_DIR)/$(SERVICE_CALIBRATION)/calibration.txt: scripts/service_compare.py \
        $(call service_tables,$(SERVICE_CALIBRATION))
	@$(PYTHON) scripts/service_compare.py --counts $(@D)/u_group0.counts.json --nets $(@D)/u_group0.nets \
	    --top-nets $(@D)/fayette_core.nets --partition-activity $(SERVICE_SIGNOFF_PARTITION_ACTIVITY) \
	    --top-activity $(SERVICE_SIGNOFF_TOP_ACTIVITY) --partition-netlist $(SERVICE_PARTITION_NETLIST) \
	    --top-netlist $(SERVICE_TOP_NETLIST) --duty-tolerance $(SERVICE_DUTY_TOLERANCE) > $@.part; \
	status=$$?; cat $@.part; [ $$status -eq 0 ] && mv $@.part $@

service-activity: $(call service_tables,$(SERVICE_RUNS)) $(SERVICE_ACTIVITY_DIR)/$(SERVICE_CALIBRATION)/calibration.txt
	@for run in $(SERVICE_RUNS); do \
	    for end in grid from to; do \
	        [ -f $(SERVICE_ACTIVITY_DIR)/$$run/$$end/resources.txt ] && \
	            printf '%-12s %-5s %s\n' $$run $$end "$$(awk '{ printf "%.1f s, %.0f MB", $$1, $$2 / 1024 }' \
	                $(SERVICE_ACTIVITY_DIR)/$$run/$$end/resources.txt)"; \
	    done; \
	done; true

# ----------------------------------------------------------------------------
# Window check
# ----------------------------------------------------------------------------
# Each load's window must hold at least 64 whole frames after the load, with
# 128 reads and 128 write-backs a frame in every path-state macro
service-window: $(foreach load,$(SERVICE_LOADS),$(SERVICE_ACTIVITY_DIR)/$(load)/activity.saif)
	@failed=0; \
	for load in $(SERVICE_LOADS); do \
	    $(PYTHON) scripts/check_service_window.py --name "service window $$load" \
	        --counts $(SERVICE_ACTIVITY_DIR)/$$load/grid/macro_frames.csv \
	        --window $(SERVICE_ACTIVITY_DIR)/$$load/window.txt \
	        --saif $(SERVICE_ACTIVITY_DIR)/$$load/activity.saif > $(SERVICE_ACTIVITY_DIR)/$$load/window.check \
	        || failed=1; \
	    tail -n 1 $(SERVICE_ACTIVITY_DIR)/$$load/window.check; \
	done; \
	[ $$failed -eq 0 ] || { echo "service-window: FAIL"; exit 1; }

service-window-selftest:
	@mkdir -p $(SERVICE_ACTIVITY_DIR)/selftest
	@$(PYTHON) scripts/check_selftest.py --cases tests/cases/service/window/cases.txt \
	    --built $(SERVICE_ACTIVITY_DIR)/selftest --log $(SERVICE_ACTIVITY_DIR)/selftest/case.log
