# ============================================================================
# scan.mk : scan shift simulation of the placed levels
# ============================================================================

BUILD     ?= build
SCAN_OUT  ?= $(BUILD)/scan_shift
SCAN_RUN  := SIM_TOOL=$(SIM_TOOL) PNR_TOOL=$(PNR_TOOL) KIT_REF=$(KIT_REF) tools/scan_shift.sh

# Databases that are shifted, and the chains that the stitch stage wrote
SCAN_DB_beacon_group     ?= $(BUILD)/beacon_group/place/8_detail_place.odb
SCAN_DB_fayette_core     ?= $(BUILD)/fayette_core/place/8_detail_place.odb
SCAN_CHAINS_beacon_group := $(BUILD)/beacon_group/place/5_scan_stitch.chains.rpt
SCAN_CHAINS_fayette_core := $(BUILD)/fayette_core/place/5_scan_stitch.chains.rpt

.PHONY: scan-shift scan-shift-beacon_group scan-shift-fayette_core scan-shift-selftest

scan-shift: scan-shift-beacon_group scan-shift-fayette_core

scan-shift-beacon_group: $(SCAN_DB_beacon_group)
	$(SCAN_RUN) --level beacon_group --out $(SCAN_OUT)/beacon_group --ports 4 \
	    --design $(SCAN_DB_beacon_group) --chains $(SCAN_CHAINS_beacon_group)

# The top runs with four copies of the partition's netlist, so that the
# chains through the partitions are shifted end to end
scan-shift-fayette_core: $(SCAN_DB_fayette_core) $(SCAN_DB_beacon_group)
	$(SCAN_RUN) --level fayette_core --out $(SCAN_OUT)/fayette_core --ports 22 \
	    --design $(SCAN_DB_fayette_core) --chains $(SCAN_CHAINS_fayette_core) \
	    --partition $(SCAN_DB_beacon_group) --partition-chains $(SCAN_CHAINS_beacon_group)

# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------
# The partition must pass, and a copy with chain 1 cut and chain 2 one flop
# short must fail on exactly those two chains.
SCAN_SELFTEST := $(SCAN_OUT)/selftest

scan-shift-selftest: $(SCAN_DB_beacon_group)
	@$(SCAN_RUN) --level beacon_group --out $(SCAN_SELFTEST)/good --ports 4 \
	    --design $(SCAN_DB_beacon_group) --chains $(SCAN_CHAINS_beacon_group) \
	    > $(SCAN_SELFTEST).good.log 2>&1 || { cat $(SCAN_SELFTEST).good.log; exit 1; }
	@python3 tests/cases/scan/break_chains.py --cut 1 --skip 2 \
	    --netlist $(SCAN_SELFTEST)/good/$(notdir $(basename $(SCAN_DB_beacon_group))).v \
	    --chains $(SCAN_CHAINS_beacon_group) --output $(SCAN_SELFTEST)/broken/broken.v
	@$(SCAN_RUN) --level beacon_group --out $(SCAN_SELFTEST)/broken --ports 4 \
	    --design $(SCAN_SELFTEST)/broken/broken.v --chains $(SCAN_CHAINS_beacon_group) \
	    > $(SCAN_SELFTEST).broken.log 2>&1; \
	status=$$?; \
	cat $(SCAN_SELFTEST).broken.log; \
	[ $$status -ne 0 ] && grep -q '^SCAN SHIFT FAIL' $(SCAN_SELFTEST).broken.log \
	    && grep -q '^chain 0 .* PASS$$' $(SCAN_SELFTEST).broken.log \
	    && grep -q '^chain 1 .* FAIL ' $(SCAN_SELFTEST).broken.log \
	    && grep -q '^chain 2 .* FAIL ' $(SCAN_SELFTEST).broken.log \
	    && grep -q '^chain 3 .* PASS$$' $(SCAN_SELFTEST).broken.log \
	    || { echo "scan-shift-selftest: FAIL, the broken chains were not found as broken"; exit 1; }
	@echo "scan-shift-selftest: PASS, the placed partition passes and its broken copy fails on chains 1 and 2"
