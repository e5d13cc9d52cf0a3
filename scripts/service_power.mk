# ============================================================================
# service_power.mk : power at the service loads, macros per access
# ============================================================================

ifndef PNR_TOOL
include tools/tools.mk
endif

BUILD     ?= build
PYTHON    ?= python3
KIT_DIR   ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref

SERVICE_DIR          ?= $(BUILD)/service
SERVICE_ACTIVITY_DIR ?= $(SERVICE_DIR)/activity
SERVICE_POWER_DIR    ?= $(SERVICE_DIR)/power

.PHONY: service-calibration service-calibration-selftest service-power service-power-instances \
        service-pricing-selftest

# ============================================================================
# Inputs
# ============================================================================
# Release 1.4's routed netlists and parasitics, read where sign-off left them
SERVICE_POWER_SIGNOFF_PARTITION ?= $(BUILD)/signoff/beacon_group_recovery
SERVICE_POWER_SIGNOFF_TOP       ?= $(BUILD)/signoff/fayette_core_recovery

SERVICE_POWER_PARTITION_NETLIST := $(SERVICE_POWER_SIGNOFF_PARTITION)/layout/final.v
SERVICE_POWER_TOP_NETLIST       := $(SERVICE_POWER_SIGNOFF_TOP)/layout/final.v
service_power_partition_spef     = $(SERVICE_POWER_SIGNOFF_PARTITION)/parasitics/$(POWER_CORNER_$(1)).spef
service_power_top_spef           = $(SERVICE_POWER_SIGNOFF_TOP)/parasitics/$(POWER_CORNER_$(1)).spef

SERVICE_POWER_REFERENCE  := sustained
SERVICE_POWER_TYPICAL    := typical
SERVICE_LOADS            ?= typical oqpsk biphase unequal spread crosspoint
SERVICE_POWER_ALL_LOADS   = $(SERVICE_POWER_REFERENCE) $(SERVICE_LOADS)
SERVICE_POWER_CORNERS    := slow typ fast
SERVICE_POWER_INSTANCES  := u_group0 u_group1 u_group2 u_group3

# ----------------------------------------------------------------------------
# Activity of a load
# ----------------------------------------------------------------------------
# Net tables of the whole top and of each partition instance, and each
# instance's macro counts, all over the load's own window
service_power_nets   = $(SERVICE_ACTIVITY_DIR)/$(1)/$(2).nets
service_power_counts = $(SERVICE_ACTIVITY_DIR)/$(1)/$(2).counts.json

# ============================================================================
# Sessions
# ============================================================================
# One static timer session a level, load and corner, each on one thread
SERVICE_POWER_RUN     ?= sta -no_splash -exit
SERVICE_POWER_SESSION := scripts/service_power_session.tcl

# $(1) load, $(2) instance or fayette_core, $(3) corner, $(4) output stem
define service_power_session
@mkdir -p $(dir $(4))
@rm -f $(4).fig $(4).json $(4)_instances.json $(4).macros $(4).instances.tsv
@LIBERTY_FILES="$(call power_libs,$(3))" \
 $(if $(filter fayette_core,$(2)),\
     TOP_DESIGN=fayette_core SDC_FILE=constraints/fayette_core.func.sdc \
     NETLISTS="$(SERVICE_POWER_PARTITION_NETLIST) $(SERVICE_POWER_TOP_NETLIST)" \
     SPEF_FILES=". $(call service_power_top_spef,$(3)) $(foreach instance,$(SERVICE_POWER_INSTANCES),$(instance) $(call service_power_partition_spef,$(3)))",\
     TOP_DESIGN=beacon_group SDC_FILE=constraints/beacon_group.func.sdc NETLISTS=$(SERVICE_POWER_PARTITION_NETLIST) \
     SPEF_FILES=". $(call service_power_partition_spef,$(3))" PORT_DRIVER=$(POWER_PORT_DRIVER) PORT_LOAD=$(POWER_PORT_LOAD)) \
 NET_TABLE=$(call service_power_nets,$(1),$(2)) NET_COMPLEMENTS=1 \
 FIGURES=$(4).fig POWER_REPORT=$(4).rpt POWER_JSON=$(4).json INSTANCE_JSON=$(4)_instances.json MACRO_PINS=$(4).macros \
 $(SERVICE_POWER_RUN) $(SERVICE_POWER_SESSION) > $(4).log 2>&1 \
 || echo "$(1) $(2) $(3): the session stopped, see $(4).log"
endef

# ----------------------------------------------------------------------------
# The layout tool beside the timer
# ----------------------------------------------------------------------------
# Its own figures, with its own macro model, stand beside the timer's. The
# top is linked flat, as the flat timing links it.
SERVICE_POWER_LAYOUT_RUN ?= $(PNR_TOOL) -exit -no_init

# $(1) load, $(2) instance or fayette_core, $(3) corner, $(4) output stem
define service_power_layout_session
@mkdir -p $(dir $(4))
@rm -f $(4).fig $(4).json $(4)_instances.json
@LIBERTY_FILES="$(call power_libs,$(3))" \
 $(if $(filter fayette_core,$(2)),\
     TOP_DESIGN=fayette_core SDC_FILE=constraints/fayette_core.func.sdc PARTITION_INSTANCES="$(SERVICE_POWER_INSTANCES)" \
     PARTITION_NETLIST=$(SERVICE_POWER_PARTITION_NETLIST) PARTITION_SPEF=$(call service_power_partition_spef,$(3)) \
     TOP_NETLIST=$(SERVICE_POWER_TOP_NETLIST) TOP_SPEF=$(call service_power_top_spef,$(3)),\
     TOP_DESIGN=beacon_group SDC_FILE=constraints/beacon_group.func.sdc NETLISTS=$(SERVICE_POWER_PARTITION_NETLIST) \
     SPEF_FILES=". $(call service_power_partition_spef,$(3))" PORT_DRIVER=$(POWER_PORT_DRIVER) PORT_LOAD=$(POWER_PORT_LOAD)) \
 NET_TABLE=$(call service_power_nets,$(1),$(2)) NET_COMPLEMENTS=1 \
 FIGURES=$(4).fig POWER_REPORT=$(4).rpt POWER_JSON=$(4).json INSTANCE_JSON=$(4)_instances.json \
 $(SERVICE_POWER_LAYOUT_RUN) $(POWER_SCRIPT) > $(4).log 2>&1 \
 || echo "$(1) $(2) $(3): the layout tool's session stopped, see $(4).log"
endef

# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------
# Stems are LOAD/LEVEL/func_CORNER for the timer and LOAD/LEVEL/layout_CORNER
# for the layout tool
service_power_level = $(if $(filter fayette_core,$(1)),fayette_core,beacon_group_$(1))
service_power_stem  = $(SERVICE_POWER_DIR)/$(1)/$(call service_power_level,$(2))/$(or $(4),func)_$(3)

SERVICE_POWER_SCRIPTS_func   := $(SERVICE_POWER_SESSION) $(POWER_SCRIPT)
SERVICE_POWER_SCRIPTS_layout := $(POWER_SCRIPT)

# The activity is read where the activity runs left it and never made from
# here, since a prerequisite on it would start those simulations. A session
# runs again when its table or scripts are newer than its figures, and a
# table older than its load's window is not yet the window's own.
# $(1) load, $(2) instance or fayette_core, $(3) corner, $(4) func or layout
define service_power_rule
$(call service_power_stem,$(1),$(2),$(3),$(4)).fig: service-power-always
	@table=$(call service_power_nets,$(1),$(2)); window=$(SERVICE_ACTIVITY_DIR)/$(1)/window.txt; \
	 [ -f $$$$table ] && [ -f $$$$window ] && [ ! $$$$window -nt $$$$table ] \
	     || { echo "$(1) $(2) $(3) $(4): no net table of the window yet ($$$$table)"; rm -f $$@; exit 0; }; \
	 [ -f $$@ ] && [ $$@ -nt $$$$table ] && grep -qx end $$@ \
	     && ( for script in $(SERVICE_POWER_SCRIPTS_$(4)); do [ $$@ -nt $$$$script ] || exit 1; done ) && exit 0; \
	 $(MAKE) --no-print-directory service-power-session SERVICE_POWER_CASE="$(1) $(2) $(3) $(4)"
endef
$(foreach load,$(SERVICE_POWER_ALL_LOADS),$(foreach corner,$(SERVICE_POWER_CORNERS),\
    $(foreach scope,$(SERVICE_POWER_INSTANCES) fayette_core,$(foreach kind,func layout,\
        $(eval $(call service_power_rule,$(load),$(scope),$(corner),$(kind)))))))

.PHONY: service-power-always service-power-session
service-power-always:

service_power_case      = $(word $(1),$(SERVICE_POWER_CASE))
SERVICE_POWER_CASE_STEM = $(call service_power_stem,$(call service_power_case,1),$(call service_power_case,2),$(call service_power_case,3),$(call service_power_case,4))
SERVICE_POWER_MACRO_func   := service_power_session
SERVICE_POWER_MACRO_layout := service_power_layout_session

service-power-session:
	$(call $(SERVICE_POWER_MACRO_$(call service_power_case,4)),$(call service_power_case,1),$(call service_power_case,2),$(call service_power_case,3),$(strip $(SERVICE_POWER_CASE_STEM)))

# $(1) loads, $(2) corners
service_power_figures = $(foreach load,$(1),$(foreach corner,$(2),$(foreach scope,$(SERVICE_POWER_INSTANCES) fayette_core,\
                            $(foreach kind,func layout,$(call service_power_stem,$(load),$(scope),$(corner),$(kind)).fig))))

# ============================================================================
# Calibration on the sustained workload
# ============================================================================
# The own simulation over the whole run, each instance at u_group0's table
# and the timer's own macro model must give sign-off's figures of both
# release 1.4 configurations within 0.5%, and the counted A_MEN and A_REN
# sign-off's duties within 0.2%
SERVICE_POWER_CALIBRATION = --partition $(call service_power_stem,$(SERVICE_POWER_REFERENCE),u_group0,typ) \
                            --top $(call service_power_stem,$(SERVICE_POWER_REFERENCE),fayette_core,typ) \
                            --counts $(call service_power_counts,$(SERVICE_POWER_REFERENCE),u_group0) \
                            --partition-report $(SERVICE_POWER_SIGNOFF_PARTITION)/report.json \
                            --top-report $(SERVICE_POWER_SIGNOFF_TOP)/report.json \
                            --activity $(SERVICE_POWER_SIGNOFF_PARTITION)/activity/activity.tcl

service-calibration: $(call service_power_stem,$(SERVICE_POWER_REFERENCE),u_group0,typ).fig \
                     $(call service_power_stem,$(SERVICE_POWER_REFERENCE),fayette_core,typ).fig
	@mkdir -p $(SERVICE_POWER_DIR)
	@$(PYTHON) scripts/check_service_calibration.py $(SERVICE_POWER_CALIBRATION) > $(SERVICE_POWER_DIR)/calibration.txt; \
	 status=$$?; cat $(SERVICE_POWER_DIR)/calibration.txt; exit $$status

# ============================================================================
# Power at the service loads
# ============================================================================
SERVICE_POWER_PRICING = --out $(SERVICE_POWER_DIR) --activity $(SERVICE_ACTIVITY_DIR) \
                        --counts '{activity}/{load}/{instance}.counts.json' \
                        --reference-load $(SERVICE_POWER_REFERENCE) --typical-load $(SERVICE_POWER_TYPICAL) \
                        --kit $(KIT_DIR) --partition-netlist $(SERVICE_POWER_PARTITION_NETLIST) \
                        --top-netlist $(SERVICE_POWER_TOP_NETLIST) --top-report $(SERVICE_POWER_SIGNOFF_TOP)/report.json

# The fast corner first, which the current-density runs read
service-power: $(call service_power_figures,$(SERVICE_POWER_ALL_LOADS),fast typ slow)
	@$(PYTHON) scripts/service_power.py $(SERVICE_POWER_PRICING) --loads $(SERVICE_LOADS) --corners $(SERVICE_POWER_CORNERS)

# The current-density tables of one load at the fast corner, ahead of the rest
SERVICE_POWER_FIRST_LOAD ?= $(SERVICE_POWER_TYPICAL)

service-power-instances: $(call service_power_figures,$(SERVICE_POWER_REFERENCE) $(SERVICE_POWER_FIRST_LOAD),fast)
	@$(PYTHON) scripts/service_power.py $(SERVICE_POWER_PRICING) --loads $(SERVICE_POWER_FIRST_LOAD) --corners fast

# ============================================================================
# Self-tests
# ============================================================================
SERVICE_POWER_CASES := tests/cases/service_power

service-calibration-selftest:
	@mkdir -p $(SERVICE_POWER_DIR)/selftest
	@$(PYTHON) scripts/check_selftest.py --cases $(SERVICE_POWER_CASES)/cases.txt --built $(SERVICE_POWER_DIR)/selftest \
	    --log $(SERVICE_POWER_DIR)/selftest/calibration.log

service-pricing-selftest:
	@mkdir -p $(SERVICE_POWER_DIR)/selftest
	@$(PYTHON) scripts/check_selftest.py --cases $(SERVICE_POWER_CASES)/pricing/cases.txt \
	    --built $(SERVICE_POWER_DIR)/selftest --log $(SERVICE_POWER_DIR)/selftest/pricing.log
