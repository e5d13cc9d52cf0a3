# ============================================================================
# Makefile : build and check targets of the Fayette-BSG core
# ============================================================================

BUILD ?= build
BUILD_DIR ?= $(BUILD)

.DELETE_ON_ERROR:

# ============================================================================
# Design
# ============================================================================
LEVELS := beacon_group fayette_core

# RTL of each level, in the order of its design description
design_files = $(filter rtl/%,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1) 2>/dev/null))
beacon_group_RTL ?= $(or $(call design_files,designs/beacon_group.json),$(sort $(wildcard rtl/*.sv)))
fayette_core_RTL ?= $(or $(call design_files,design.json),$(sort $(wildcard rtl/*.sv)))

# The partition is hardened once, so the top is synthesized around it
beacon_group_BOXES :=
fayette_core_BOXES := beacon_group

CONSTRAINTS := $(wildcard constraints/*.sdc)

# Netlists that the checks read
EQ_NETLIST          ?= $(BUILD)/beacon_group/place/6_global_place.v
beacon_group_EARLY  ?= $(BUILD)/beacon_group/place/8_detail_place.def
fayette_core_EARLY  ?= $(BUILD)/fayette_core/synth/fayette_core.v

-include tools/tools.mk
-include model/model.mk
-include tb/bench.mk
-include flow/flow.mk
-include tb/scan.mk
-include scripts/checks.mk
-include scripts/power.mk
-include scripts/em.mk
-include scripts/service.mk
-include scripts/service_power.mk
-include scripts/service_em.mk
-include flow/handoff.mk
-include flow/fill_selftest.mk
-include eco/eco.mk
-include eco/memory_idle.mk
-include eco/metal.mk
-include eco/metal_bench.mk
-include eco/metal_eq.mk
-include eco/metal_checks.mk
-include eco/metal_timing.mk
-include eco/recovery.mk
-include eco/recovery_proof.mk
-include eco/recovery_top.mk
-include eco/recovery_bench.mk
-include eco/recovery_checks.mk
-include dft/dft.mk
-include tb/test_modes.mk
-include signoff/decks/decks.mk

.PHONY: synth $(addprefix synth-,$(LEVELS)) eq-beacon_group early $(addprefix early-,$(LEVELS)) ci signoff

# ============================================================================
# Synthesis
# ============================================================================
synth: $(addprefix synth-,$(LEVELS))

synth-beacon_group: $(BUILD)/beacon_group/synth/beacon_group.v
synth-fayette_core: $(BUILD)/fayette_core/synth/fayette_core.v

# ============================================================================
# Equivalence with the RTL
# ============================================================================
# The placed partition in CI, and the routed netlists of both levels in the
# sign-off run, with the self-test that must see them fail
.PHONY: $(addprefix eq-final-,$(LEVELS)) eq-final-selftest
eq-beacon_group: $(EQ_DIR)/beacon_group/equivalent

$(addprefix eq-final-,$(LEVELS)): eq-final-%: $(EQ_DIR)/final_%/equivalent
	@tail -n 1 $(EQ_DIR)/final_$*/summary.txt

eq-final-selftest: $(EQ_DIR)/selftest/failed
	@cat $<

# ============================================================================
# Constraint checks before routing
# ============================================================================
early: $(addprefix early-,$(LEVELS))

$(addprefix early-,$(LEVELS)): early-%:
	@test -f "$($*_EARLY)" || { echo "early-$*: $($*_EARLY) is missing"; exit 1; }
	signoff run signoff/$*.toml --early $($*_EARLY) --out $(BUILD)/signoff_early/$*

# A DEF is written beside the stage database that the flow makes
early-beacon_group: $(patsubst %.def,%.odb,$(beacon_group_EARLY))
early-fayette_core: $(patsubst %.def,%.odb,$(fayette_core_EARLY))

# The top's configuration names the partition's views and GDS for every corner
early-fayette_core: views-beacon_group gds-beacon_group

# ============================================================================
# Continuous integration and sign-off
# ============================================================================
# Each step runs on its own, so that one failure does not hide the others
CI_STEPS := model tables-check \
            function-fayette_core function-beacon_group \
            synth-beacon_group place-beacon_group check-floorplan-beacon_group \
            check-floorplan-selftest eq-beacon_group \
            synth-fayette_core place-fayette_core check-floorplan-fayette_core \
            early-beacon_group early-fayette_core xcheck \
            scan-shift-beacon_group scan-shift-fayette_core scan-shift-selftest \
            check-handoff-selftest current-density-selftest \
            dft-sat-selftest dft-generate-selftest dft-scan-timing-selftest \
            test-modes test-modes-selftest own-decks-selftest

ci:
	scripts/ci_steps.sh $(CI_STEPS)

# Lock, design, bench, coverage and mutants need only the sources
FUNCTION_CHECKS := lock,design,bench,coverage,mutants

.PHONY: $(addprefix function-,$(LEVELS)) tables-check
$(addprefix function-,$(LEVELS)): function-%:
	signoff run signoff/$*.toml --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff_function/$*

# The committed coefficient tables are the generator's
tables-check:
	python3 scripts/gen_tables.py --check

# ============================================================================
# Sign-off of every level from a clean checkout
# ============================================================================
# The sign-off runs go side by side, each with its own folder: first the
# partitions of releases 1.1, 1.2 and 1.4, then the tops of releases 1.1 to
# 1.4, whose levels check reads the partitions' runs. The rest runs in turn. The project's own
# checks follow: equivalence of the routed netlists with the RTL, trunk
# reports, scan shift through the routed netlists, flat timing and clock,
# utilization, total IR drop, the sustained figures, the fill stage's and the
# streamers' checks on bad inputs, power by corner and mode, and the current
# density and drop of the supply grids and clock nets at the worst power
# case. Release 1.2's logic ECO (eco/eco.mk), release 1.3's metal-only
# change (eco/metal*.mk) and release 1.4's power recovery (eco/recovery*.mk)
# follow with the same checks on their layouts:
# equivalence with their RTL and with the release before, the memory enables
# in a gate-level shift run, the bench of release 1.3 on RTL and routed
# netlists, the held layers and the GDS against release 1.2, and power and
# timing against the release before. Release 1.5's service analysis ends the
# run on release 1.4's layouts: the service-load cases and their gate-level
# activity, the window check, power with the macros priced per access, and
# current density and drop of supply, clock and signal nets (scripts/service*.mk).
# Release 1.6's production test follows on the same layouts (dft/*.mk): the
# memory test and its fault simulation, the stuck-at patterns generated twice
# to the same digests, both in STIL and simulated on the routed netlists,
# the planted faults and macro models that must fail them, and the timing of
# the scan_en and test_mode trees. Every step runs, and the count of
# failed steps ends the run.
SIGNOFF_OUT   ?= $(BUILD)/signoff
SIGNOFF_PARTITIONS := signoff-beacon_group signoff-eco-beacon_group signoff-recovery-beacon_group
SIGNOFF_TOPS       := signoff-fayette_core signoff-eco-fayette_core signoff-metal-fayette_core \
                      signoff-recovery-fayette_core
SIGNOFF_STEPS := signoff-partitions signoff-tops eco-spares-picture \
                 eq-final-beacon_group eq-final-fayette_core eq-final-selftest \
                 trunk-report-beacon_group trunk-report-fayette_core check-trunk-selftest \
                 scan-shift-final scan-shift-selftest checks checks-selftest fill-selftest \
                 power-corners power-worst power-selftest current-density current-density-selftest \
                 check-handoff-selftest handoff \
                 eco-eq memory-idle-eco memory-idle-selftest eco-scan-shift eco-checks \
                 eco-power eco-power-compare eco-current-density eco-timing-compare eco-compare-selftest \
                 eco-handoff \
                 metal-picture metal-layers metal-layers-selftest metal-gds-compare metal-gds-selftest \
                 metal-eq metal-eq-release metal-eq-selftest \
                 metal-bench-rtl metal-bench-selftest metal-bench-release12 metal-bench-netlist metal-xcheck \
                 metal-memory-idle metal-scan-shift metal-checks metal-power metal-power-compare \
                 metal-current-density \
                 metal-timing-compare metal-timing-selftest metal-handoff \
                 recovery-top-picture recovery-top-layers recovery-top-layers-selftest \
                 recovery-top-gds-compare recovery-top-gds-selftest \
                 recovery-lef-compare recovery-lef-selftest recovery-interface recovery-interface-selftest \
                 recovery-proof recovery-proof-selftest \
                 recovery-bench recovery-bench-release13 recovery-bench-netlist recovery-xcheck \
                 recovery-eq recovery-eq-release recovery-eq-selftest \
                 recovery-memory-idle recovery-scan-shift recovery-checks \
                 recovery-power recovery-power-compare recovery-current-density \
                 recovery-timing-compare recovery-timing-selftest recovery-handoff \
                 recovery-clock-pin-trace recovery-clock-pin-selftest recovery-budget-reference \
                 service-cases service-bench service-selftest parallel-service-activity service-window \
                 service-window-selftest service-calibration service-calibration-selftest \
                 parallel-service-power service-pricing-selftest parallel-service-grid-current \
                 parallel-service-clock-current parallel-service-signal-current service-em-selftest \
                 dft-sat-selftest dft-memory-selftest dft-memory-models dft-generate-repeat \
                 dft-generate-selftest dft-validate dft-validate-selftest dft-scan-timing \
                 dft-scan-timing-selftest test-modes test-modes-selftest own-decks-selftest

# The service steps hold 19 simulations and over 200 sessions of one thread
# each, which take about two hours one at a time
SERVICE_JOBS ?= 8
parallel-service-%:
	@$(MAKE) --no-print-directory -j$(SERVICE_JOBS) service-$*

signoff:
	CI_LOG_DIR=$(BUILD)/signoff_logs scripts/ci_steps.sh $(SIGNOFF_STEPS)

# Side by side, each run's output kept together
.PHONY: signoff-partitions signoff-tops
signoff-partitions:
	@$(MAKE) --no-print-directory -k -j $(words $(SIGNOFF_PARTITIONS)) --output-sync=target $(SIGNOFF_PARTITIONS)

signoff-tops:
	@$(MAKE) --no-print-directory -k -j $(words $(SIGNOFF_TOPS)) --output-sync=target $(SIGNOFF_TOPS)

.PHONY: $(addprefix signoff-,$(LEVELS)) scan-shift-final handoff
signoff-beacon_group: gds-beacon_group views-beacon_group
	signoff run signoff/beacon_group.toml --out $(SIGNOFF_OUT)/beacon_group

signoff-fayette_core: gds-fayette_core
	signoff run signoff/fayette_core.toml --out $(SIGNOFF_OUT)/fayette_core

# The scan chains through the routed databases, clock trees included
scan-shift-final:
	$(MAKE) scan-shift \
	    SCAN_DB_beacon_group=$(BUILD)/beacon_group/final/14_final.odb \
	    SCAN_DB_fayette_core=$(BUILD)/fayette_core/final/13_final.odb

# ============================================================================
# Hand-off views
# ============================================================================
# GDS, abstracts, netlists, timing views and parasitics of each corner and
# stand-alone constraints of each mode, for both levels, with the check of
# the constraints against the netlists, the accuracy of the partition's views
# and a manifest (flow/handoff.mk)
handoff: $(HANDOFF_DIR)/MANIFEST.rst
	@cat $(HANDOFF_DIR)/views_accuracy.rst
	@echo "hand-off files listed in $(HANDOFF_DIR)/MANIFEST.rst"
