# ============================================================================
# recovery_checks.mk : project checks of release 1.4's layouts
# ============================================================================
# Release 1.3's checks again, on release 1.4's routed partition and top and
# their whole sign-off runs, through the release's build folder. Layouts are
# read as they stand: no rule here has a layout file as a prerequisite, and
# the makes below this one take every layout file with -o, so that a check
# never starts a rebuild. A missing layout or unfinished sign-off run fails
# the check that reads it.

RECOVERY_SIGNOFF_PARTITION = $(SIGNOFF_OUT)/beacon_group_recovery
RECOVERY_SIGNOFF_TOP       = $(SIGNOFF_OUT)/fayette_core_recovery
RECOVERY_COMPARE           := $(RECOVERY_DIR)/compare

RECOVERY_PARTITION_DB := $(RECOVERY_PARTITION)/final/14_final
RECOVERY_TOP_DB       := $(RECOVERY_TOP)/final/13_final
RECOVERY_CHAINS       := $(RECOVERY_PARTITION)/place/5_scan_stitch.chains.rpt

RECOVERY_FINAL_beacon_group := $(RECOVERY_PARTITION_DB).v
RECOVERY_FINAL_fayette_core := $(RECOVERY_TOP_DB).v

RECOVERY_LAYOUT_FILES := $(addprefix $(RECOVERY_PARTITION_DB).,odb def v) \
                         $(RECOVERY_PARTITION)/final/beacon_group.gds $(RECOVERY_PARTITION)/views/beacon_group.lef \
                         $(foreach corner,$(VIEW_CORNERS),$(RECOVERY_PARTITION)/views/beacon_group_$(corner).lib) \
                         $(addprefix $(RECOVERY_TOP_DB).,odb def v) $(RECOVERY_TOP)/final/fayette_core.gds

RECOVERY_CHECK_MAKE = $(MAKE) --no-print-directory BUILD=$(RECOVERY_DIR) BUILD_DIR=$(RECOVERY_DIR) \
                      RECOVERY_DIR=$(RECOVERY_DIR) $(addprefix -o ,$(RECOVERY_LAYOUT_FILES))

# The partition is release 1.4's own, floorplan and chains included. The
# top keeps release 1.1's floorplan and chains, as every release has.
RECOVERY_INPUTS = PARTITION_SIGNOFF=$(RECOVERY_SIGNOFF_PARTITION) TOP_SIGNOFF=$(RECOVERY_SIGNOFF_TOP) \
                  EM_SIGNOFF_beacon_group=$(RECOVERY_SIGNOFF_PARTITION) EM_SIGNOFF_fayette_core=$(RECOVERY_SIGNOFF_TOP) \
                  HANDOFF_SIGNOFF_PART=$(RECOVERY_SIGNOFF_PARTITION) HANDOFF_SIGNOFF_TOP=$(RECOVERY_SIGNOFF_TOP) \
                  beacon_group_FLOORPLAN_DB=$(RECOVERY_PARTITION)/floorplan/1_floorplan.odb \
                  fayette_core_FLOORPLAN_DB=$(TOP_BUILD)/floorplan/1_floorplan.odb \
                  POWER_CHAINS_beacon_group=$(RECOVERY_CHAINS) \
                  POWER_CHAINS_fayette_core=$(TOP_BUILD)/place/5_scan_stitch.chains.rpt \
                  SCAN_CHAINS_beacon_group=$(RECOVERY_CHAINS) \
                  SCAN_CHAINS_fayette_core=$(TOP_BUILD)/place/5_scan_stitch.chains.rpt

# $(1): files that the check reads
recovery_need = for file in $(1); do \
                    [ -e $$file ] || { echo "$@: FAIL, $$file is missing"; exit 1; }; \
                done

# $(1): sign-off folders that the check reads, each finished with its report
recovery_runs = for run in $(1); do \
                    [ -f $$run/report.json ] || { echo "$@: FAIL, no finished sign-off run in $$run"; exit 1; }; \
                done

RECOVERY_RUNS = $(RECOVERY_SIGNOFF_PARTITION) $(RECOVERY_SIGNOFF_TOP)

.PHONY: recovery-eq recovery-eq-release recovery-eq-selftest recovery-memory-idle recovery-scan-shift \
        recovery-checks recovery-power recovery-power-compare recovery-current-density recovery-handoff \
        recovery-timing-compare recovery-timing-selftest recovery-lef-compare recovery-lef-selftest \
        recovery-interface recovery-interface-selftest \
        $(addprefix recovery-eq-,$(LEVELS)) $(addprefix recovery-eq-release-,$(LEVELS))

# ============================================================================
# Equivalence
# ============================================================================
# The proofs run in a make below this one, with each routed netlist given
# with -o, as release 1.3's do
RECOVERY_EQ_MAKE = $(MAKE) --no-print-directory -o $(RECOVERY_FINAL_beacon_group) -o $(RECOVERY_FINAL_fayette_core)
RECOVERY_EQ_RTL  = beacon_group_RTL="$(RECOVERY_RTL_beacon_group)" fayette_core_RTL="$(RECOVERY_RTL_fayette_core)"

# Routed netlists against release 1.4's RTL, the partitions boxed at the top
recovery-eq: $(addprefix recovery-eq-,$(LEVELS))

$(addprefix recovery-eq-,$(LEVELS)): recovery-eq-%: $(RECOVERY_RTL_FILES)
	@$(call recovery_need,$(RECOVERY_FINAL_$*))
	@rm -rf $(RECOVERY_DIR)/eq/final_$*
	@$(RECOVERY_EQ_MAKE) EQ_DIR=$(RECOVERY_DIR)/eq EQ_FINAL_$*=$(RECOVERY_FINAL_$*) $(RECOVERY_EQ_RTL) eq-final-$*

# ----------------------------------------------------------------------------
# Against release 1.3's RTL
# ----------------------------------------------------------------------------
# A sweep that pairs the registers one to one and lists every point that it
# leaves. The unequal points of each level, named as the equivalence
# checker prints them, stand with their reasons in the reasons file: one
# line a point, the level first, then the point and its reason.
RECOVERY_REASONS := eco/recovery/unequal_points.txt
RELEASE13_RTL_beacon_group = $(ECO_RTL_beacon_group)
RELEASE13_RTL_fayette_core = $(METAL_RTL_fayette_core)

# Release 1.3's copies of the RTL are made where they are missing and are
# never written again from here
RELEASE13_RTL_FILES = $(ECO_RTL) $(METAL_RTL_FILES)

recovery_expected = $(shell awk '$$1 == "$(1)" {print $$2}' $(RECOVERY_REASONS))

# $(1): level. Every point needs a reason, and each level at least one point.
recovery_reasons = awk -v level=$(1) -v target=$@ -f eco/recovery/reasons.awk $(RECOVERY_REASONS)

# $(1): level, $(2): folder, $(3): netlist, $(4): RTL files
define recovery_points
rm -rf $(2)/final_$(1) $(2)/sweep $(2)/points.txt && \
$(RECOVERY_EQ_MAKE) EQ_DIR=$(2) EQ_FINAL_$(1)=$(3) $(1)_RTL="$(4)" $(2)/final_$(1)/job.yaml && \
$(EQ_POINTS) --job $(2)/final_$(1) --work $(2)/sweep --list $(2)/points.txt --tool $(EQ_TOOL) > /dev/null
endef

# $(1): level, $(2): folder
recovery_unequal = $(PYTHON) eco/unequal_points.py $(2)/points.txt --summary $(2)/summary.txt \
                   $(foreach point,$(call recovery_expected,$(1)),--expect '$(point)')

recovery-eq-release: $(addprefix recovery-eq-release-,$(LEVELS))

# A level without points in the reasons file fails once its sweep has run
$(addprefix recovery-eq-release-,$(LEVELS)): recovery-eq-release-%: $(RECOVERY_REASONS) | $(RELEASE13_RTL_FILES)
	@$(call recovery_need,$(RECOVERY_FINAL_$*))
	@$(call recovery_points,$*,$(RECOVERY_DIR)/eq_release/$*,$(RECOVERY_FINAL_$*),$(RELEASE13_RTL_$*)); \
	 if $(call recovery_reasons,$*); then \
	     $(call recovery_unequal,$*,$(RECOVERY_DIR)/eq_release/$*); status=$$?; \
	     echo "reasons:"; awk '$$1 == "$*" {$$1 = ""; print " " $$0}' $(RECOVERY_REASONS); \
	 else \
	     status=1; cat $(RECOVERY_DIR)/eq_release/$*/points.txt; \
	 fi; \
	 exit $$status

# ----------------------------------------------------------------------------
# Self-test of both proofs
# ----------------------------------------------------------------------------
# Each level's routed netlist with one gate changed must end in a difference
# against release 1.4's RTL (and the partition under a one-second budget in
# no answer), and its sweep against release 1.3's RTL must leave an unequal
# point that the reasons file does not name.
RECOVERY_EQ_SELFTEST := $(RECOVERY_DIR)/eq_selftest

# $(1): level. A level whose unequal points are not named has no release
# check for the mutant to fail, so its case fails.
define recovery_mutant_release
folder=$(RECOVERY_EQ_SELFTEST)/release_$(1); \
if ! $(call recovery_reasons,$(1)); then \
    failed=1; \
else \
    $(call recovery_points,$(1),$(RECOVERY_EQ_SELFTEST)/release_$(1),$(RECOVERY_EQ_SELFTEST)/selftest/$(1)/mutant.v,$(RELEASE13_RTL_$(1))); \
    $(call recovery_unequal,$(1),$$folder) > /dev/null; \
    if [ $$? -eq 1 ] && grep -q '^verdict *FAIL .*unexpected unequal point' $$folder/summary.txt; then \
        printf '%-16s %s\n' release_$(1) "fails as it must: $$(grep -o 'unexpected unequal point [^ ]*' $$folder/summary.txt | head -n 1)"; \
    else \
        cat $$folder/summary.txt; echo "$@: FAIL, the changed gate of $(1) passed against release 1.3's RTL"; failed=1; \
    fi; \
fi
endef

recovery-eq-selftest: $(RECOVERY_RTL_FILES) $(RECOVERY_REASONS) | $(RELEASE13_RTL_FILES)
	@$(call recovery_need,$(RECOVERY_FINAL_beacon_group) $(RECOVERY_FINAL_fayette_core))
	@rm -rf $(RECOVERY_EQ_SELFTEST)
	@$(RECOVERY_EQ_MAKE) EQ_DIR=$(RECOVERY_EQ_SELFTEST) $(RECOVERY_EQ_RTL) \
	    EQ_FINAL_beacon_group=$(RECOVERY_FINAL_beacon_group) EQ_FINAL_fayette_core=$(RECOVERY_FINAL_fayette_core) \
	    $(RECOVERY_EQ_SELFTEST)/selftest/failed
	@cat $(RECOVERY_EQ_SELFTEST)/selftest/failed
	@failed=0; $(foreach level,$(LEVELS),$(call recovery_mutant_release,$(level));) exit $$failed

# ============================================================================
# Scan shift and memory idle through the routed databases
# ============================================================================
# The partition has its own chains. The top's chains are release 1.1's.
RECOVERY_SCAN = $(RECOVERY_CHECK_MAKE) $(RECOVERY_INPUTS) \
                SCAN_DB_beacon_group=$(RECOVERY_PARTITION_DB).odb SCAN_DB_fayette_core=$(RECOVERY_TOP_DB).odb

recovery-scan-shift:
	@$(call recovery_need,$(RECOVERY_PARTITION_DB).odb $(RECOVERY_CHAINS))
	@$(RECOVERY_SCAN) scan-shift-beacon_group
	@$(call recovery_need,$(RECOVERY_TOP_DB).odb)
	@$(RECOVERY_SCAN) scan-shift-fayette_core

RECOVERY_MEMORY_IDLE = $(MAKE) --no-print-directory MEMORY_IDLE_OUT=$(RECOVERY_DIR)/memory_idle \
                       MEMORY_IDLE_ECO_beacon_group=$(RECOVERY_PARTITION_DB).odb \
                       MEMORY_IDLE_ECO_fayette_core=$(RECOVERY_TOP_DB).odb \
                       MEMORY_IDLE_CHAINS_beacon_group=$(RECOVERY_CHAINS)

recovery-memory-idle:
	@$(call recovery_need,$(RECOVERY_PARTITION_DB).odb $(RECOVERY_CHAINS))
	@$(RECOVERY_MEMORY_IDLE) memory-idle-eco-beacon_group
	@$(call recovery_need,$(RECOVERY_TOP_DB).odb)
	@$(RECOVERY_MEMORY_IDLE) memory-idle-eco-fayette_core

# ============================================================================
# Checks on both levels' sign-off runs
# ============================================================================
# Flat timing (hold between the levels at least +0.020 ns), flat clock,
# utilization, total drop and the sustained figures
recovery-checks:
	@$(call recovery_runs,$(RECOVERY_RUNS))
	@$(RECOVERY_CHECK_MAKE) $(RECOVERY_INPUTS) checks

# Until the top's run is there, the partition's sessions run alone and its
# rows of the power table are written, so that they can be compared, and
# the check fails
RECOVERY_POWER_CASES := $(filter beacon_group/%,$(POWER_CASES))

recovery-power:
	@$(call recovery_runs,$(RECOVERY_SIGNOFF_PARTITION))
	@if [ -f $(RECOVERY_SIGNOFF_TOP)/report.json ]; then \
	    $(RECOVERY_CHECK_MAKE) $(RECOVERY_INPUTS) power-corners power-worst; \
	else \
	    $(RECOVERY_CHECK_MAKE) $(RECOVERY_INPUTS) $(addprefix $(RECOVERY_DIR)/power/,$(addsuffix .fig,\
	        $(RECOVERY_POWER_CASES) reference/beacon_group)) && \
	    $(PYTHON) scripts/check_power.py --min-coverage $(POWER_MIN_COVERAGE) --tolerance $(POWER_TOLERANCE) \
	        $(foreach case,$(RECOVERY_POWER_CASES),\
	            --case $(dir $(case))$(subst _,/,$(notdir $(case)))=$(RECOVERY_DIR)/power/$(case)) \
	        --reference beacon_group=$(RECOVERY_DIR)/power/reference/beacon_group=$(RECOVERY_SIGNOFF_PARTITION)/report.json \
	        --summary $(RECOVERY_DIR)/power/power.txt; \
	    echo "$@: FAIL, no finished sign-off run in $(RECOVERY_SIGNOFF_TOP): the partition's sessions ran alone"; \
	    exit 1; \
	fi

recovery-current-density:
	@$(call recovery_runs,$(RECOVERY_RUNS))
	@$(call recovery_need,$(RECOVERY_PARTITION_DB).def $(RECOVERY_TOP_DB).def)
	@$(RECOVERY_CHECK_MAKE) $(RECOVERY_INPUTS) current-density

# Hand-off views of release 1.4 in $(RECOVERY_DIR)/handoff
recovery-handoff:
	@$(call recovery_runs,$(RECOVERY_RUNS))
	@$(call recovery_need,$(RECOVERY_LAYOUT_FILES))
	@$(RECOVERY_CHECK_MAKE) $(RECOVERY_INPUTS) handoff

# ============================================================================
# Against release 1.3
# ============================================================================
# Power by corner and mode at both levels, and the partition's func power at
# the typical corner by unit and by cell class. Release 1.3's partition is
# release 1.2's, measured in release 1.3's power run.
recovery-power-compare:
	@mkdir -p $(RECOVERY_COMPARE)
	@$(PYTHON) eco/recovery/power_compare.py --before $(METAL_DIR)/power/power.txt \
	    --after $(RECOVERY_DIR)/power/power.txt \
	    --before-instances $(METAL_DIR)/power/beacon_group/func_typ.instances.tsv \
	    --after-instances $(RECOVERY_DIR)/power/beacon_group/func_typ.instances.tsv \
	    --before-netlist $(SIGNOFF_OUT)/beacon_group_eco/layout/final.v \
	    --after-netlist $(RECOVERY_SIGNOFF_PARTITION)/layout/final.v > $(RECOVERY_COMPARE)/power.txt; \
	    status=$$?; cat $(RECOVERY_COMPARE)/power.txt; exit $$status

# ----------------------------------------------------------------------------
# Timing at every mode, corner and check
# ----------------------------------------------------------------------------
# Release 1.3's trace with release 1.4's top, views and change nets. A fall
# that has no changed net on its path is then taken again: it is traced
# where its path crosses a partition pin whose arcs moved between release
# 1.2's views, which release 1.3's run read, and release 1.4's.
RECOVERY_TIMING_VIEWS  := $(RECOVERY_PARTITION)/views/beacon_group
RELEASE12_TIMING_VIEWS := $(ECO_DIR)/beacon_group/views/beacon_group
RECOVERY_TRACE_ARGS = $(call trace_timing_args,fayette_core,$(RECOVERY_FINAL_fayette_core),$(RECOVERY_TIMING_VIEWS),\
                          $(RECOVERY_TOP_STAGE).nets,1.3 1.4)

# $(1) earlier run, $(2) later run, $(3) trace arguments, $(4) output folder
define recovery_timing
$(PYTHON) eco/trace_timing.py --before $(1) --after $(2) $(3) --work $(4)/timer \
    --nets $(4)/changed_nets.tsv > $(4)/trace.txt; \
$(PYTHON) eco/recovery/view_trace.py --trace $(4)/trace.txt --work $(4)/timer --netlist $(RECOVERY_FINAL_fayette_core) \
    $(foreach pair,$(TRACE_CORNERS),\
        --before-view $(call trace_corner,$(pair))=$(RELEASE12_TIMING_VIEWS)_$(call trace_view,$(pair)).lib \
        --after-view $(call trace_corner,$(pair))=$(RECOVERY_TIMING_VIEWS)_$(call trace_view,$(pair)).lib) \
    > $(4)/timing.txt; \
status=$$?; cat $(4)/timing.txt; exit $$status
endef

recovery-timing-compare:
	@$(call recovery_runs,$(SIGNOFF_OUT)/fayette_core_metal $(RECOVERY_SIGNOFF_TOP))
	@$(call recovery_need,$(RECOVERY_FINAL_fayette_core) $(RECOVERY_TOP_STAGE).nets)
	@mkdir -p $(RECOVERY_COMPARE)
	@$(call recovery_timing,$(SIGNOFF_OUT)/fayette_core_metal,$(RECOVERY_SIGNOFF_TOP),$(RECOVERY_TRACE_ARGS),$(RECOVERY_COMPARE))

# The view trace on planted falls, then release 1.3's doctored copies on
# release 1.4's run
recovery-timing-selftest:
	@$(call recovery_need,$(RECOVERY_FINAL_fayette_core) $(RECOVERY_TOP_STAGE).nets)
	@$(PYTHON) eco/recovery/view_trace.py --selftest $(RECOVERY_DIR)/compare_test/views \
	    --netlist $(RECOVERY_FINAL_fayette_core) \
	    --before-view fast_1p32V_m40C=$(RELEASE12_TIMING_VIEWS)_fast.lib \
	    --after-view fast_1p32V_m40C=$(RECOVERY_TIMING_VIEWS)_fast.lib
	@$(call recovery_runs,$(RECOVERY_SIGNOFF_TOP))
	$(call trace_timing_selftest,$(RECOVERY_SIGNOFF_TOP),$(RECOVERY_DIR)/compare_test/runs,$(RECOVERY_TRACE_ARGS),\
	    $(RECOVERY_TOP_STAGE).nets)

# ============================================================================
# Abstract and interface against release 1.2
# ============================================================================
RELEASE12_PARTITION := $(ECO_DIR)/beacon_group

# Size, pins, supply shapes and obstructions of the partition's LEF
RECOVERY_LEF_COMPARE = $(PYTHON) eco/recovery/compare_lef.py --macro beacon_group \
                       --before $(RELEASE12_PARTITION)/views/beacon_group.lef

recovery-lef-compare:
	@mkdir -p $(RECOVERY_COMPARE)
	@$(RECOVERY_LEF_COMPARE) --after $(RECOVERY_PARTITION)/views/beacon_group.lef --report $(RECOVERY_COMPARE)/lef.txt

# Release 1.2's LEF against itself passes, and copies of it with one value
# moved fail on that part alone
recovery-lef-selftest:
	@mkdir -p $(RECOVERY_COMPARE)/lef_selftest
	@$(RECOVERY_LEF_COMPARE) --after $(RELEASE12_PARTITION)/views/beacon_group.lef \
	    --report $(RECOVERY_COMPARE)/lef_selftest/same.txt > /dev/null \
	    || { cat $(RECOVERY_COMPARE)/lef_selftest/same.txt; echo "$@: FAIL, the LEF differs from itself"; exit 1; }
	@printf '%-12s %s\n' same "passes as it must: $$(tail -n 1 $(RECOVERY_COMPARE)/lef_selftest/same.txt)"
	@for case in size:size pin-shape:pins supply:supplies obstruction:obstructions; do \
	    plant=$${case%%:*}; part=$${case#*:}; report=$(RECOVERY_COMPARE)/lef_selftest/$$plant.txt; \
	    $(RECOVERY_LEF_COMPARE) --after $(RELEASE12_PARTITION)/views/beacon_group.lef --plant $$plant \
	        --planted $(RECOVERY_COMPARE)/lef_selftest/$$plant.lef --report $$report > /dev/null; \
	    if [ $$? -eq 1 ] && grep -qx "LEF FAIL: differs in $$part" $$report; then \
	        printf '%-12s %s\n' $$plant "fails as it must: $$(grep -m1 "^LEF FAIL $$part" $$report)"; \
	    else \
	        cat $$report; echo "$@: FAIL, a planted $$plant was not found in $$part alone"; exit 1; \
	    fi; \
	done

# ----------------------------------------------------------------------------
# Interface timing at every corner
# ----------------------------------------------------------------------------
# Tree-path arcs and port-register arrivals within 10 ps of release 1.2's,
# input capacitance and hold arcs no worse. Each release's arrivals come
# from its own final netlist and its corner's SPEF, as its views did.
RECOVERY_INTERFACE := $(RECOVERY_COMPARE)/interface
INTERFACE_BOUND    := 0.010
INTERFACE_CHECK     = $(PYTHON) eco/recovery/interface.py

# $(1): release folder, $(2): corner, $(3): output
define port_arrivals
LIBERTY_FILES="$(call handoff_kit_libs,$(2))" NETLIST=$(1)/final/14_final.v SPEF_FILE=$(1)/final/14_final_$(2).spef \
SDC_FILE=$(beacon_group_SDC) OUTPUT=$(3) $(PNR_TOOL) -exit -no_init eco/recovery/port_clock.tcl > $(3).log 2>&1 \
|| { tail -n 20 $(3).log; echo "$@: FAIL, the arrival session at $(2) stopped, see $(3).log"; exit 1; }
endef

# $(1): earlier views and arrivals, $(2): later ones, each a stem that the
# corner completes
interface_inputs = $(foreach corner,$(VIEW_CORNERS),\
                       --before-view $(corner)=$(1)_$(corner).lib --after-view $(corner)=$(2)_$(corner).lib \
                       --before-arrivals $(corner)=$(1)_$(corner).arrivals --after-arrivals $(corner)=$(2)_$(corner).arrivals)

recovery-interface:
	@$(call recovery_need,$(foreach release,$(RELEASE12_PARTITION) $(RECOVERY_PARTITION),\
	    $(release)/final/14_final.v $(foreach corner,$(VIEW_CORNERS),\
	    $(release)/final/14_final_$(corner).spef $(release)/views/beacon_group_$(corner).lib)))
	@rm -rf $(RECOVERY_INTERFACE) && mkdir -p $(RECOVERY_INTERFACE)
	@$(foreach corner,$(VIEW_CORNERS),\
	    $(call port_arrivals,$(RELEASE12_PARTITION),$(corner),$(RECOVERY_INTERFACE)/release12_$(corner).arrivals) && \
	    $(call port_arrivals,$(RECOVERY_PARTITION),$(corner),$(RECOVERY_INTERFACE)/release14_$(corner).arrivals) && \
	    cp $(RELEASE12_PARTITION)/views/beacon_group_$(corner).lib $(RECOVERY_INTERFACE)/release12_$(corner).lib && \
	    cp $(RECOVERY_PARTITION)/views/beacon_group_$(corner).lib $(RECOVERY_INTERFACE)/release14_$(corner).lib && ) true
	@$(INTERFACE_CHECK) check --bound $(INTERFACE_BOUND) \
	    $(call interface_inputs,$(RECOVERY_INTERFACE)/release12,$(RECOVERY_INTERFACE)/release14) \
	    --report $(RECOVERY_COMPARE)/interface.txt > /dev/null; \
	    status=$$?; grep -v -e '^INTERFACE FAIL ([a-d-]) ' -e '^    ' $(RECOVERY_COMPARE)/interface.txt; \
	    [ $$status -eq 0 ] || echo "every item outside its bound is listed in $(RECOVERY_COMPARE)/interface.txt"; \
	    exit $$status

# Release 1.2 against itself passes. A copy with one item moved fails on
# that item alone: a tree-path arc by 20 ps, a port register's arrival by
# 20 ps, a pin's capacitance by 1 fF, an input hold constraint by 20 ps and
# an early clock-to-output delay by -20 ps.
RECOVERY_INTERFACE_TEST := $(RECOVERY_COMPARE)/interface_selftest

# $(1): case, $(2): what it must fail on
define interface_case
$(INTERFACE_CHECK) check --bound $(INTERFACE_BOUND) \
    $(call interface_inputs,$(RECOVERY_INTERFACE_TEST)/release12,$(RECOVERY_INTERFACE_TEST)/$(1)) \
    --report $(RECOVERY_INTERFACE_TEST)/$(1).txt > /dev/null; \
status=$$?; \
if [ $$status -eq 1 ] && [ "$$(grep -c '^INTERFACE FAIL ([a-d-]) ' $(RECOVERY_INTERFACE_TEST)/$(1).txt)" -eq 1 ] \
        && grep -q '^INTERFACE FAIL $(2)' $(RECOVERY_INTERFACE_TEST)/$(1).txt; then \
    printf '%-12s %s\n' $(1) "fails as it must: $$(grep '^INTERFACE FAIL ([a-d-]) ' $(RECOVERY_INTERFACE_TEST)/$(1).txt)"; \
else \
    grep '^INTERFACE' $(RECOVERY_INTERFACE_TEST)/$(1).txt; echo "$(1): expected one failure, $(2)"; exit 1; \
fi
endef

# $(1): case, $(2): corner whose file the case changes
define interface_copy
for corner in $(VIEW_CORNERS); do \
    for kind in lib arrivals; do \
        [ $$corner = $(2) ] && [ -e $(RECOVERY_INTERFACE_TEST)/$(1)_$$corner.$$kind ] \
            || cp $(RECOVERY_INTERFACE_TEST)/release12_$$corner.$$kind $(RECOVERY_INTERFACE_TEST)/$(1)_$$corner.$$kind; \
    done; \
done
endef

recovery-interface-selftest:
	@$(call recovery_need,$(RELEASE12_PARTITION)/final/14_final.v $(foreach corner,$(VIEW_CORNERS),\
	    $(RELEASE12_PARTITION)/final/14_final_$(corner).spef $(RELEASE12_PARTITION)/views/beacon_group_$(corner).lib))
	@rm -rf $(RECOVERY_INTERFACE_TEST) && mkdir -p $(RECOVERY_INTERFACE_TEST)
	@$(foreach corner,$(VIEW_CORNERS),\
	    $(call port_arrivals,$(RELEASE12_PARTITION),$(corner),$(RECOVERY_INTERFACE_TEST)/release12_$(corner).arrivals) && \
	    cp $(RELEASE12_PARTITION)/views/beacon_group_$(corner).lib $(RECOVERY_INTERFACE_TEST)/release12_$(corner).lib && ) true
	@$(INTERFACE_CHECK) check --bound $(INTERFACE_BOUND) \
	    $(call interface_inputs,$(RECOVERY_INTERFACE_TEST)/release12,$(RECOVERY_INTERFACE_TEST)/release12) \
	    --report $(RECOVERY_INTERFACE_TEST)/same.txt > /dev/null \
	    || { grep '^INTERFACE' $(RECOVERY_INTERFACE_TEST)/same.txt; echo "$@: FAIL, release 1.2 differs from itself"; exit 1; }
	@printf '%-12s %s\n' same "passes as it must: $$(tail -n 1 $(RECOVERY_INTERFACE_TEST)/same.txt)"

	@$(INTERFACE_CHECK) plant-view --input $(RECOVERY_INTERFACE_TEST)/release12_fast.lib \
	    --output $(RECOVERY_INTERFACE_TEST)/tree_fast.lib --pin clk_core \
	    --timing max_clock_tree_path --table cell_rise --shift 0.020
	@$(call interface_copy,tree,fast)
	@$(call interface_case,tree,(a) fast clk_core max_clock_tree_path cell_rise)

	@register=$$(awk '$$1 == "port" && $$3 == "input" {print $$4; exit}' $(RECOVERY_INTERFACE_TEST)/release12_slow.arrivals); \
	 $(INTERFACE_CHECK) plant-arrivals --input $(RECOVERY_INTERFACE_TEST)/release12_slow.arrivals \
	    --output $(RECOVERY_INTERFACE_TEST)/arrival_slow.arrivals --register "$$register" --shift 0.020
	@$(call interface_copy,arrival,slow)
	@$(call interface_case,arrival,(b) slow)

	@$(INTERFACE_CHECK) plant-view --input $(RECOVERY_INTERFACE_TEST)/release12_typical.lib \
	    --output $(RECOVERY_INTERFACE_TEST)/capacitance_typical.lib --pin hw_valid \
	    --attribute rise_capacitance --shift 0.001
	@$(call interface_copy,capacitance,typical)
	@$(call interface_case,capacitance,(c) typical hw_valid rise capacitance)

	@$(INTERFACE_CHECK) plant-view --input $(RECOVERY_INTERFACE_TEST)/release12_fast.lib \
	    --output $(RECOVERY_INTERFACE_TEST)/hold_fast.lib --pin frame_start \
	    --timing hold_rising --table fall_constraint --shift 0.020
	@$(call interface_copy,hold,fast)
	@$(call interface_case,hold,(d) fast frame_start hold_rising fall_constraint)

	@$(INTERFACE_CHECK) plant-view --input $(RECOVERY_INTERFACE_TEST)/release12_slow.lib \
	    --output $(RECOVERY_INTERFACE_TEST)/output_slow.lib --pin psum_valid \
	    --timing rising_edge --early --table cell_fall --shift -0.020
	@$(call interface_copy,output,slow)
	@$(call interface_case,output,(d) slow psum_valid rising_edge cell_fall)

# ============================================================================
# Clock-pin arcs of the views
# ============================================================================
# The session of each timing view, at each corner, reports the worst path
# between the block's own registers and the sinks that ask the most pulse
# width of the port, for release 1.2's partition and release 1.4's. The
# trace passes when they give each view's minimum_period and min_pulse_width.
RECOVERY_CLOCK_TRACE := $(RECOVERY_COMPARE)/clock_pin

# $(1): partition build, $(2): corner, $(3): trace stem
define clock_pin_trace
DESIGN=beacon_group FLOW_DIR=$(FLOW_DIR) KIT_DIR=$(KIT_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
SDC_FILE=$(beacon_group_SDC) EXTRA_LEFS= EXTRA_LIBS= VIEW_CORNER=$(2) STAGE_IN=$(1)/final/14_final.odb \
STAGE_OUT=$(3) SPEF_FILE=$(1)/final/14_final_$(2).spef \
$(PNR_TOOL) -exit -no_init eco/recovery/clock_pin_trace.tcl > $(3).log 2>&1 \
|| { tail -n 20 $(3).log; echo "$@: FAIL, the trace at $(2) stopped, see $(3).log"; exit 1; }
endef

.PHONY: recovery-clock-pin-trace
recovery-clock-pin-trace:
	@$(call recovery_need,$(foreach release,$(RELEASE12_PARTITION) $(RECOVERY_PARTITION),\
	    $(release)/final/14_final.odb $(foreach corner,$(VIEW_CORNERS),\
	        $(release)/final/14_final_$(corner).spef $(release)/views/beacon_group_$(corner).lib)))
	@rm -rf $(RECOVERY_CLOCK_TRACE) && mkdir -p $(RECOVERY_CLOCK_TRACE)/release12 $(RECOVERY_CLOCK_TRACE)/release14
	@$(foreach corner,$(VIEW_CORNERS),\
	    $(call clock_pin_trace,$(RELEASE12_PARTITION),$(corner),$(RECOVERY_CLOCK_TRACE)/release12/$(corner)) & \
	    $(call clock_pin_trace,$(RECOVERY_PARTITION),$(corner),$(RECOVERY_CLOCK_TRACE)/release14/$(corner)) & ) wait
	@$(PYTHON) eco/recovery/clock_pin_trace.py \
	    --release 1.2 $(RECOVERY_CLOCK_TRACE)/release12 $(RELEASE12_PARTITION)/views \
	    --release 1.4 $(RECOVERY_CLOCK_TRACE)/release14 $(RECOVERY_PARTITION)/views \
	    --output $(RECOVERY_CLOCK_TRACE)/trace.txt

# Release 1.4's traces against release 1.2's views must fail
.PHONY: recovery-clock-pin-selftest
recovery-clock-pin-selftest:
	@$(call recovery_need,$(RECOVERY_CLOCK_TRACE)/release14/slow.log)
	@if $(PYTHON) eco/recovery/clock_pin_trace.py \
	        --release swapped $(RECOVERY_CLOCK_TRACE)/release14 $(RELEASE12_PARTITION)/views \
	        --output $(RECOVERY_CLOCK_TRACE)/swapped.txt > $(RECOVERY_CLOCK_TRACE)/swapped.log; then \
	    echo "$@: FAIL, release 1.2's views pass on release 1.4's traces"; exit 1; \
	fi
	@grep -q "NOT MATCHED" $(RECOVERY_CLOCK_TRACE)/swapped.txt || { echo "$@: FAIL, no arc unmatched"; exit 1; }
	@echo "$@: PASS, $$(grep -c 'NOT MATCHED' $(RECOVERY_CLOCK_TRACE)/swapped.txt) swapped arcs unmatched as they must be"

# ============================================================================
# Port budget reference in the timer and in sign-off's engine
# ============================================================================
# The budgets refer to the register nearest the mean clock arrival. The
# timing trace's timer reads the netlist, sign-off reads the database in
# OpenROAD, and at the slow corner the two pick registers 1.8 ps apart, so
# that every budgeted port path of the trace moves by that much.
RECOVERY_BUDGET_REFERENCE := $(RECOVERY_COMPARE)/budget_reference
BUDGET_REFERENCE_ENV = LIBERTY_FILES="$(TRACE_CELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib $(RECOVERY_TIMING_VIEWS)_slow.lib" \
                       NETLIST_FILE=$(RECOVERY_FINAL_fayette_core) DESIGN=fayette_core \
                       SPEF_FILE=$(RECOVERY_SIGNOFF_TOP)/parasitics/slow_1p08V_125C.spef \
                       SDC_FILE=constraints/fayette_core.func.sdc \
                       PROBE_THROUGH=u_group2/scan_out[2] PROBE_PORT=scan_out[10]

.PHONY: recovery-budget-reference
recovery-budget-reference:
	@$(call recovery_runs,$(RECOVERY_SIGNOFF_TOP))
	@mkdir -p $(RECOVERY_BUDGET_REFERENCE)
	@$(BUDGET_REFERENCE_ENV) $(TIMING_TOOL) -exit eco/recovery/budget_reference.tcl \
	    > $(RECOVERY_BUDGET_REFERENCE)/timer.log 2>&1 || { echo "$@: FAIL, the timer stopped"; exit 1; }
	@$(BUDGET_REFERENCE_ENV) LAYOUT_DB=$(RECOVERY_SIGNOFF_TOP)/layout/final.odb openroad -no_splash -no_init -exit \
	    eco/recovery/budget_reference.tcl > $(RECOVERY_BUDGET_REFERENCE)/database.log 2>&1 \
	    || { echo "$@: FAIL, the database session stopped"; exit 1; }
	@for session in timer database; do \
	    log=$(RECOVERY_BUDGET_REFERENCE)/$$session.log; \
	    grep -q '^REFERENCE clk_core' $$log && grep -q 'slack (' $$log || { echo "$@: FAIL, $$log is incomplete"; exit 1; }; \
	    printf '%-9s %s  scan_out[10] setup slack %s ns\n' $$session "$$(grep '^REFERENCE clk_core' $$log | cut -d' ' -f3)" \
	        "$$(grep 'slack (' $$log | awk '{print $$1}')"; \
	done | tee $(RECOVERY_BUDGET_REFERENCE)/reference.txt
