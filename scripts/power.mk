# ============================================================================
# power.mk : power of both levels by corner and mode
# ============================================================================

ifndef PNR_TOOL
include tools/tools.mk
endif

BUILD     ?= build
PYTHON    ?= python3
KIT_DIR   ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
POWER_DIR ?= $(BUILD)/power

.PHONY: power-corners power-shift-activity power-selftest power-always

power-always:

# ============================================================================
# Inputs
# ============================================================================
# Routed netlists, parasitics and the sustained workload's activity of the
# sign-off runs of both levels
PARTITION_SIGNOFF ?= $(BUILD)/signoff/beacon_group
TOP_SIGNOFF       ?= $(BUILD)/signoff/fayette_core

POWER_LEVELS  := beacon_group fayette_core
POWER_MODES   := func shift capture
POWER_CORNERS := slow typ fast

POWER_CORNER_slow := slow_1p08V_125C
POWER_CORNER_typ  := typ_1p20V_25C
POWER_CORNER_fast := fast_1p32V_m40C

# The kit has no memory view at -40 C, so the fast corner takes the -55 C one
POWER_MEMORIES       := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
POWER_MEMORY_CORNER_slow := slow_1p08V_125C
POWER_MEMORY_CORNER_typ  := typ_1p20V_25C
POWER_MEMORY_CORNER_fast := fast_1p32V_m55C
power_libs = $(KIT_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_$(POWER_CORNER_$(1)).lib \
             $(foreach memory,$(POWER_MEMORIES),$(KIT_DIR)/sg13g2_sram/lib/$(memory)_$(POWER_MEMORY_CORNER_$(1)).lib)

POWER_PARTITION_NETLIST := $(PARTITION_SIGNOFF)/layout/final.v
POWER_TOP_NETLIST       := $(TOP_SIGNOFF)/layout/final.v
power_partition_spef     = $(PARTITION_SIGNOFF)/parasitics/$(POWER_CORNER_$(1)).spef
power_top_spef           = $(TOP_SIGNOFF)/parasitics/$(POWER_CORNER_$(1)).spef

POWER_PARTITIONS ?= u_group0 u_group1 u_group2 u_group3

# The partition's port environment in its sign-off configuration
POWER_PORT_DRIVER := sg13g2_buf_4
POWER_PORT_LOAD   := 0.050

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------
# The workload tests the partition where it stands, so each partition
# instance takes the table of u_group0, as the top's sign-off counts it
PARTITION_ACTIVITY ?= $(PARTITION_SIGNOFF)/activity/activity.tcl
TOP_ACTIVITY       ?= $(TOP_SIGNOFF)/activity/activity.tcl

POWER_TABLES_beacon_group := . $(PARTITION_ACTIVITY)
POWER_TABLES_fayette_core := . $(TOP_ACTIVITY) \
                             $(foreach instance,$(POWER_PARTITIONS),$(instance) $(PARTITION_ACTIVITY))

# Capture keeps the workload's toggles per cycle at the test clocks. These
# are the periods that the workload ran at.
POWER_WORKLOAD_PERIODS_beacon_group := clk_core 7.512
POWER_WORKLOAD_PERIODS_fayette_core := clk_core 7.512 clk_host 10 clk_apb 20

# Shift runs random bits into every chain for 1000 cycles once every chain
# is full
POWER_SHIFT_DIR      := $(POWER_DIR)/shift
POWER_SHIFT_NS       ?= 40000
POWER_SHIFT_PATTERN  ?= random
POWER_SHIFT_RUN      := SIM_TOOL=$(SIM_TOOL) KIT_REF=$(KIT_DIR) tools/shift_activity.sh
POWER_CHAINS_beacon_group ?= $(BUILD)/beacon_group/place/5_scan_stitch.chains.rpt
POWER_CHAINS_fayette_core ?= $(BUILD)/fayette_core/place/5_scan_stitch.chains.rpt

$(POWER_SHIFT_DIR)/beacon_group/shift.saif: $(POWER_PARTITION_NETLIST) tools/shift_activity.sh \
        tb/scan/beacon_group_shift_power_tb.sv tb/scan/scan_shift_source.sv
	$(POWER_SHIFT_RUN) --level beacon_group --out $(@D) --ports 4 --design $(POWER_PARTITION_NETLIST) \
	    --chains $(POWER_CHAINS_beacon_group) --pattern $(POWER_SHIFT_PATTERN) --measure-ns $(POWER_SHIFT_NS)

# The top runs with four copies of the partition's netlist
$(POWER_SHIFT_DIR)/fayette_core/shift.saif: $(POWER_TOP_NETLIST) $(POWER_PARTITION_NETLIST) \
        tools/shift_activity.sh tb/scan/fayette_core_shift_power_tb.sv tb/scan/scan_shift_source.sv
	$(POWER_SHIFT_RUN) --level fayette_core --out $(@D) --ports 22 --design $(POWER_TOP_NETLIST) \
	    --chains $(POWER_CHAINS_fayette_core) --partition $(POWER_PARTITION_NETLIST) \
	    --partition-chains $(POWER_CHAINS_beacon_group) \
	    --pattern $(POWER_SHIFT_PATTERN) --measure-ns $(POWER_SHIFT_NS)

$(POWER_SHIFT_DIR)/%/shift.nets: $(POWER_SHIFT_DIR)/%/shift.saif scripts/saif_nets.py
	$(PYTHON) scripts/saif_nets.py $< --scope $*_shift_power_tb/u_dut --output $@

power-shift-activity: $(foreach level,$(POWER_LEVELS),$(POWER_SHIFT_DIR)/$(level)/shift.nets)

# ============================================================================
# Sessions
# ============================================================================
# One session a level, mode and corner, on one thread. The static timer
# stands beside the layout tool as the reference of sign-off's own figures,
# and links the top itself.
POWER_TOOL      ?= $(PNR_TOOL)
POWER_RUN       ?= $(POWER_TOOL) -exit -no_init
POWER_LINK      ?= flat
REFERENCE_RUN   ?= sta -no_splash -exit
POWER_SCRIPT    := flow/checks/power.tcl

power_activity = $(if $(filter shift,$(2)),NET_TABLE=$(POWER_SHIFT_DIR)/$(1)/shift.nets,\
                 ACTIVITY_TABLES="$(POWER_TABLES_$(1))" \
                 $(if $(filter capture,$(2)),RECORDED_PERIODS="$(POWER_WORKLOAD_PERIODS_$(1))" SCALE_DEFAULT_CLOCK=clk_core))

power_link_beacon_group = NETLISTS=$(POWER_PARTITION_NETLIST) \
                          SPEF_FILES=". $(call power_partition_spef,$(1))" \
                          PORT_DRIVER=$(POWER_PORT_DRIVER) PORT_LOAD=$(POWER_PORT_LOAD)
power_link_fayette_core_flat = PARTITION_INSTANCES="$(POWER_PARTITIONS)" \
                               PARTITION_NETLIST=$(POWER_PARTITION_NETLIST) \
                               PARTITION_SPEF=$(call power_partition_spef,$(1)) \
                               TOP_NETLIST=$(POWER_TOP_NETLIST) TOP_SPEF=$(call power_top_spef,$(1))
power_link_fayette_core_own  = NETLISTS="$(POWER_PARTITION_NETLIST) $(POWER_TOP_NETLIST)" \
                               SPEF_FILES=". $(call power_top_spef,$(1)) \
                               $(foreach instance,$(POWER_PARTITIONS),$(instance) $(call power_partition_spef,$(1)))"

# $(1) level, $(2) mode, $(3) corner, $(4) output stem, $(5) run command,
# $(6) top link, $(7) activity in place of the mode's own
define power_session
@mkdir -p $(dir $(4))
@rm -f $(4).fig $(4).rpt $(4).json $(4)_instances.json $(4).instances.tsv
@LIBERTY_FILES="$(call power_libs,$(3))" TOP_DESIGN=$(1) SDC_FILE=constraints/$(1).$(2).sdc \
 $(if $(filter beacon_group,$(1)),$(call power_link_beacon_group,$(3)),$(call power_link_fayette_core_$(6),$(3))) \
 $(or $(7),$(call power_activity,$(1),$(2))) \
 FIGURES=$(4).fig POWER_REPORT=$(4).rpt POWER_JSON=$(4).json INSTANCE_JSON=$(4)_instances.json \
 $(5) $(POWER_SCRIPT) > $(4).log 2>&1 \
 || echo "$(notdir $(4)): the session stopped, see $(4).log"
endef

POWER_CASES := $(foreach level,$(POWER_LEVELS),$(foreach mode,$(POWER_MODES),$(foreach corner,$(POWER_CORNERS),\
                   $(level)/$(mode)_$(corner))))
POWER_FIGURES := $(addprefix $(POWER_DIR)/,$(addsuffix .fig,$(POWER_CASES)))

$(foreach level,$(POWER_LEVELS),$(foreach corner,$(POWER_CORNERS),\
    $(eval $(POWER_DIR)/$(level)/shift_$(corner).fig: $(POWER_SHIFT_DIR)/$(level)/shift.nets)))

# LEVEL/MODE_CORNER of a case
case_level  = $(patsubst %/,%,$(dir $(1)))
case_mode   = $(word 1,$(subst _, ,$(notdir $(1))))
case_corner = $(word 2,$(subst _, ,$(notdir $(1))))

$(POWER_DIR)/%.fig: power-always
	$(call power_session,$(call case_level,$*),$(call case_mode,$*),$(call case_corner,$*),$(basename $@),$(POWER_RUN),$(POWER_LINK))

# Sign-off's workload at the typical corner in the static timer
POWER_REFERENCES := $(foreach level,$(POWER_LEVELS),$(POWER_DIR)/reference/$(level).fig)

$(POWER_DIR)/reference/%.fig: power-always
	$(call power_session,$*,func,typ,$(basename $@),$(REFERENCE_RUN),own)

# The worst power cases in sign-off's convention, for the current-density
# and drop check. The static timer counts the scan flops' clock-pin power
# about 18% above the layout tool, so its figures bound the currents.
POWER_WORST_DIR   := $(POWER_DIR)/worst
POWER_WORST_CASES := beacon_group/func_fast beacon_group/shift_fast fayette_core/func_fast fayette_core/shift_fast

$(POWER_WORST_DIR)/%.fig: power-always
	$(call power_session,$(call case_level,$*),$(call case_mode,$*),$(call case_corner,$*),$(basename $@),$(REFERENCE_RUN),own)

$(foreach level,$(POWER_LEVELS),\
    $(eval $(POWER_WORST_DIR)/$(level)/shift_fast.fig: $(POWER_SHIFT_DIR)/$(level)/shift.nets))

power-worst: $(addprefix $(POWER_WORST_DIR)/,$(addsuffix .fig,$(POWER_WORST_CASES)))
	@$(PYTHON) scripts/check_power.py --min-coverage $(POWER_MIN_COVERAGE) \
	    $(foreach case,$(POWER_WORST_CASES),--case $(dir $(case))$(subst _,/,$(notdir $(case)))=$(POWER_WORST_DIR)/$(case)) \
	    --summary $(POWER_WORST_DIR)/power.txt

.PHONY: power-worst

# ============================================================================
# Check and tables
# ============================================================================
# Every case needs activity on 90% of its pins, and each reference must
# come within 3% of its level's sign-off figure
POWER_MIN_COVERAGE := 90
POWER_TOLERANCE    := 3

power-corners: $(POWER_FIGURES) $(POWER_REFERENCES)
	@$(PYTHON) scripts/check_power.py --min-coverage $(POWER_MIN_COVERAGE) --tolerance $(POWER_TOLERANCE) \
	    $(foreach case,$(POWER_CASES),--case $(dir $(case))$(subst _,/,$(notdir $(case)))=$(POWER_DIR)/$(case)) \
	    --reference beacon_group=$(POWER_DIR)/reference/beacon_group=$(PARTITION_SIGNOFF)/report.json \
	    --reference fayette_core=$(POWER_DIR)/reference/fayette_core=$(TOP_SIGNOFF)/report.json \
	    --summary $(POWER_DIR)/power.txt

# ============================================================================
# Self-test
# ============================================================================
# The partition's typical func session must fail with a table cut to its
# first 2000 lines (too few pins) and with a garbled table, and the net
# table must refuse a cut SAIF file
POWER_CASES_DIR := tests/cases/power
POWER_SELFTEST  := $(POWER_DIR)/selftest

power-selftest:
	@mkdir -p $(POWER_SELFTEST)
	@head -n 2000 $(PARTITION_ACTIVITY) > $(POWER_SELFTEST)/sparse.tcl
	$(call power_session,beacon_group,func,typ,$(POWER_SELFTEST)/sparse/func_typ,$(POWER_RUN),flat,\
	    ACTIVITY_TABLES=". $(POWER_SELFTEST)/sparse.tcl")
	@$(PYTHON) scripts/check_power.py --case beacon_group/func/typ=$(POWER_SELFTEST)/sparse/func_typ \
	    > $(POWER_SELFTEST)/sparse.log 2>&1; \
	status=$$?; cat $(POWER_SELFTEST)/sparse.log; \
	[ $$status -ne 0 ] && grep -q '^POWER FAIL beacon_group/func/typ: activity for' $(POWER_SELFTEST)/sparse.log \
	    || { echo "power-selftest: FAIL, the cut table was not found short"; exit 1; }
	$(call power_session,beacon_group,func,typ,$(POWER_SELFTEST)/garbled/func_typ,$(POWER_RUN),flat,\
	    ACTIVITY_TABLES=". $(POWER_CASES_DIR)/garbled_activity.tcl")
	@$(PYTHON) scripts/check_power.py --case beacon_group/func/typ=$(POWER_SELFTEST)/garbled/func_typ \
	    > $(POWER_SELFTEST)/garbled.log 2>&1; \
	status=$$?; cat $(POWER_SELFTEST)/garbled.log; \
	[ $$status -ne 0 ] && grep -q 'is not an activity entry' $(POWER_SELFTEST)/garbled.log \
	    || { echo "power-selftest: FAIL, the garbled table was read"; exit 1; }
	@$(PYTHON) scripts/saif_nets.py $(POWER_CASES_DIR)/cut.saif --scope bench/u_dut \
	    --output $(POWER_SELFTEST)/cut.nets > $(POWER_SELFTEST)/cut.log 2>&1; \
	status=$$?; cat $(POWER_SELFTEST)/cut.log; \
	[ $$status -ne 0 ] && grep -q '^SAIF FAIL' $(POWER_SELFTEST)/cut.log \
	    || { echo "power-selftest: FAIL, the cut SAIF file was read"; exit 1; }
	@echo "power-selftest: PASS, a short table, a garbled table and a cut SAIF file fail"
