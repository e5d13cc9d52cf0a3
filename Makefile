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

.PHONY: synth $(addprefix synth-,$(LEVELS)) eq-beacon_group early $(addprefix early-,$(LEVELS)) ci signoff

# ============================================================================
# Synthesis
# ============================================================================
synth: $(addprefix synth-,$(LEVELS))

synth-beacon_group: $(BUILD)/beacon_group/synth/beacon_group.v
synth-fayette_core: $(BUILD)/fayette_core/synth/fayette_core.v

# ============================================================================
# Equivalence of the placed partition with its RTL
# ============================================================================
eq-beacon_group: $(BUILD)/eq/beacon_group/equivalent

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
            scan-shift-beacon_group scan-shift-fayette_core scan-shift-selftest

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

# The partition is signed off before the top, which reads its views
signoff:
	signoff run signoff/beacon_group.toml
	signoff run signoff/fayette_core.toml
