# ============================================================================
# memory_idle.mk : memory enables held at 0 in scan shift
# ============================================================================

BUILD           ?= build
ECO_BUILD       ?= $(BUILD)/eco
MEMORY_IDLE_OUT ?= $(ECO_BUILD)/memory_idle

MEMORY_IDLE_RUN     := SIM_TOOL=$(SIM_TOOL) PNR_TOOL=$(PNR_TOOL) KIT_REF=$(KIT_REF) tools/scan_shift.sh
MEMORY_IDLE_SOURCES := tb/eco/memory_idle.f $(addprefix tb/eco/memory_idle_,pkg.sv monitor.sv report.sv bind.sv)

# Scan ports and memory macros of each level
MEMORY_IDLE_PORTS_beacon_group  := 4
MEMORY_IDLE_PORTS_fayette_core  := 22
MEMORY_IDLE_MACROS_beacon_group := 5
MEMORY_IDLE_MACROS_fayette_core := 20

# The ECO adds no flop, so release 1.1's chain reports hold for it too
MEMORY_IDLE_CHAINS_beacon_group := $(BUILD)/beacon_group/place/5_scan_stitch.chains.rpt
MEMORY_IDLE_CHAINS_fayette_core := $(BUILD)/fayette_core/place/5_scan_stitch.chains.rpt

# Routed databases of the ECO and of release 1.1. They are read as they
# stand and are no prerequisites, so that a check never starts a layout
# rebuild, and a missing one fails the run.
MEMORY_IDLE_ECO_beacon_group     ?= $(ECO_BUILD)/beacon_group/final/14_final.odb
MEMORY_IDLE_ECO_fayette_core     ?= $(ECO_BUILD)/fayette_core/final/13_final.odb
MEMORY_IDLE_RELEASE_beacon_group ?= $(BUILD)/beacon_group/final/14_final.odb
MEMORY_IDLE_RELEASE_fayette_core ?= $(BUILD)/fayette_core/final/13_final.odb

# ----------------------------------------------------------------------------
# Shift run with the monitors bound in
# ----------------------------------------------------------------------------
# $(1): level, $(2): output folder, $(3): design, $(4): partition at the top.
# Old logs are removed first, so that a run that stops early can never be
# judged on the lines of an earlier one.
memory_idle_run = mkdir -p $(2) && rm -f $(2)/shift.log $(2)/scan_shift.log \
	&& printf -- '-F %s\n+memory_idle_macros=%s\n' $(abspath tb/eco/memory_idle.f) $(MEMORY_IDLE_MACROS_$(1)) \
	    > $(2)/memory_idle.f \
	&& $(MEMORY_IDLE_RUN) --level $(1) --out $(2) --ports $(MEMORY_IDLE_PORTS_$(1)) \
	    --design $(3) --chains $(MEMORY_IDLE_CHAINS_$(1)) \
	    $(if $(4),--partition $(4) --partition-chains $(MEMORY_IDLE_CHAINS_beacon_group)) \
	    --extra $(2)/memory_idle.f > $(2)/shift.log 2>&1

memory_idle_lines = cat $(1)/shift.log; grep -h '^memory \|^MEMORY IDLE' $(1)/scan_shift.log 2>/dev/null

# $(1): level, $(2): output folder, $(3): design, $(4): partition at the top
define memory_idle_pass
@$(call memory_idle_run,$(1),$(2),$(3),$(4)); \
	status=$$?; \
	$(call memory_idle_lines,$(2)); \
	[ $$status -eq 0 ] \
	    && grep -q '^MEMORY IDLE PASS: ' $(2)/scan_shift.log \
	    && ! grep -q '^MEMORY IDLE FAIL' $(2)/scan_shift.log \
	    || { echo "$@: FAIL, see $(2)/shift.log and $(2)/scan_shift.log"; exit 1; }
@echo "$@: PASS"
endef

# The only verdict that passes the self-test is A_MEN at 1, with the chains
# intact and every other count in order.
define memory_idle_fail
@$(call memory_idle_run,$(1),$(2),$(3),$(4)); \
	status=$$?; \
	$(call memory_idle_lines,$(2)); \
	[ $$status -ne 0 ] \
	    && grep -q '^SCAN SHIFT FAIL $(1): simulator exit ' $(2)/shift.log \
	    && grep -q '^MEMORY IDLE FAIL: A_MEN at 1 in ' $(2)/scan_shift.log \
	    && [ "$$(grep -c '^MEMORY IDLE FAIL: ' $(2)/scan_shift.log)" -eq 1 ] \
	    || { echo "$@: FAIL, release 1.1 did not fail on A_MEN at 1 in shift alone"; exit 1; }
@echo "$@: PASS, release 1.1 fails as it must: A_MEN at 1 in shift"
endef

.PHONY: memory-idle-eco memory-idle-eco-beacon_group memory-idle-eco-fayette_core \
        memory-idle-selftest memory-idle-selftest-beacon_group memory-idle-selftest-fayette_core

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------
memory-idle-eco: memory-idle-eco-beacon_group memory-idle-eco-fayette_core

memory-idle-eco-beacon_group: $(MEMORY_IDLE_SOURCES)
	$(call memory_idle_pass,beacon_group,$(MEMORY_IDLE_OUT)/beacon_group,$(MEMORY_IDLE_ECO_beacon_group))

memory-idle-eco-fayette_core: $(MEMORY_IDLE_SOURCES)
	$(call memory_idle_pass,fayette_core,$(MEMORY_IDLE_OUT)/fayette_core,$(MEMORY_IDLE_ECO_fayette_core),$(MEMORY_IDLE_ECO_beacon_group))

# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------
# Release 1.1 drives A_MEN from the functional logic in shift, so both of its
# levels must fail.
memory-idle-selftest: memory-idle-selftest-beacon_group memory-idle-selftest-fayette_core

memory-idle-selftest-beacon_group: $(MEMORY_IDLE_SOURCES)
	$(call memory_idle_fail,beacon_group,$(MEMORY_IDLE_OUT)/selftest/beacon_group,$(MEMORY_IDLE_RELEASE_beacon_group))

memory-idle-selftest-fayette_core: $(MEMORY_IDLE_SOURCES)
	$(call memory_idle_fail,fayette_core,$(MEMORY_IDLE_OUT)/selftest/fayette_core,$(MEMORY_IDLE_RELEASE_fayette_core),$(MEMORY_IDLE_RELEASE_beacon_group))
