# ============================================================================
# service_em.mk : current density and drop at the service load
# ============================================================================

SERVICE_EM_DIR        ?= $(BUILD)/service/em
SERVICE_POWER_DIR     ?= $(BUILD)/service/power
SERVICE_ACTIVITY_DIR  ?= $(BUILD)/service/activity
SERVICE_EM_LAYOUT     ?= $(BUILD)/recovery
SERVICE_EM_SIGNOFF_beacon_group ?= $(BUILD)/signoff/beacon_group_recovery
SERVICE_EM_SIGNOFF_fayette_core ?= $(BUILD)/signoff/fayette_core_recovery

SERVICE_LOADS         ?= typical oqpsk biphase unequal spread crosspoint
SERVICE_EM_PARTITIONS := u_group0 u_group1 u_group2 u_group3

# Release 1.4's sustained workload is judged beside the service loads
SERVICE_EM_LOADS      ?= release_1_4 $(SERVICE_LOADS)

.PHONY: service-em service-grid-current service-clock-current service-signal-current service-em-selftest

service-em: service-grid-current service-clock-current service-signal-current

# ============================================================================
# Layouts and grade
# ============================================================================
# Release 1.4's routed layouts, read in place. No rule here depends on a
# layout file, so that a check never starts a rebuild.
SERVICE_EM_DEF_beacon_group  ?= $(SERVICE_EM_LAYOUT)/beacon_group/final/14_final.def
SERVICE_EM_DEF_fayette_core  ?= $(SERVICE_EM_LAYOUT)/fayette_core/final/13_final.def
SERVICE_EM_BLOCK_LEF         ?= $(SERVICE_EM_LAYOUT)/beacon_group/views/beacon_group.lef
SERVICE_EM_CELL_LEF          := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
SERVICE_EM_LEFS_beacon_group := $(SERVICE_EM_CELL_LEF) $(EM_MACRO_LEFS)
SERVICE_EM_LEFS_fayette_core := $(SERVICE_EM_LEFS_beacon_group) $(SERVICE_EM_BLOCK_LEF)

# Each level's share of the specification's 3% drop per rail, in mV of the
# 1.2 V nominal supply. The solve runs at the fast corner's 1.32 V, but the
# shares stay those of the nominal supply.
SERVICE_EM_NOMINAL            := 1.2
SERVICE_EM_SHARE_beacon_group := 24
SERVICE_EM_SHARE_fayette_core := 12
SERVICE_EM_DROP_TOTAL         := 36

# A macro's supply current must reach its own pins within this fraction of
# its row of the power table
SERVICE_EM_PIN_TOLERANCE := 1.0

service_em_grade = --years $(EM_YEARS) --celsius $(EM_CELSIUS) --exponent $(EM_EXPONENT) --activation $(EM_ACTIVATION)

# ============================================================================
# Inputs per load
# ============================================================================
# $(1): load, $(2): table (beacon_group_u_groupN or fayette_core). The load
# release_1_4 is release 1.4's sustained workload: sign-off's activity and
# the power run of the worst case, every partition instance at u_group0's
# activity as sign-off counts it.
service_em_power = $(or $(SERVICE_EM_POWER_$(1)_$(2)),$(SERVICE_POWER_DIR)/$(1)/$(2)/func_fast.instances.tsv)

$(foreach instance,$(SERVICE_EM_PARTITIONS),$(eval \
    SERVICE_EM_POWER_release_1_4_beacon_group_$(instance) ?= $(SERVICE_EM_LAYOUT)/power/worst/beacon_group/func_fast.instances.tsv))
SERVICE_EM_POWER_release_1_4_fayette_core ?= $(SERVICE_EM_LAYOUT)/power/worst/fayette_core/func_fast.instances.tsv

service_em_instance = $(if $(filter beacon_group_%,$(1)),$(patsubst beacon_group_%,%,$(1)),top)
service_em_level = $(if $(filter beacon_group_%,$(1)),beacon_group,fayette_core)
service_em_blocks = $(if $(filter fayette_core,$(2)),\
                     $(foreach instance,$(SERVICE_EM_PARTITIONS),$(instance) $(call service_em_power,$(1),beacon_group_$(instance))))

SERVICE_EM_SOLVES := $(foreach load,$(SERVICE_EM_LOADS),\
                      $(addprefix $(load)/beacon_group_,$(SERVICE_EM_PARTITIONS)) $(load)/fayette_core)

# ============================================================================
# Supply grids
# ============================================================================
# The partition is solved once for each instance's table, the top once a
# load with each instance's own total drawn at its pins
SERVICE_EM_GRID_FIGURES := $(foreach solve,$(SERVICE_EM_SOLVES),$(SERVICE_EM_DIR)/grid/$(solve)/solve.fig)

$(SERVICE_EM_DIR)/grid/%/solve.fig: em-always
	@mkdir -p $(@D)
	@rm -f $@ $(@D)/*.csv
	@FIGURES=$@ TECH_LEF=$(EM_TECH_LEF) LEF_FILES="$(SERVICE_EM_LEFS_$(call service_em_level,$(*F)))" \
	 DEF_FILE=$(SERVICE_EM_DEF_$(call service_em_level,$(*F))) \
	 POWER_FILE=$(call service_em_power,$(*D),$(*F)) BLOCK_POWER="$(call service_em_blocks,$(*D),$(*F))" \
	 SUPPLY_VOLTAGE=$(EM_SUPPLY) SUPPLY_NETS="VDD VSS" OUT_DIR=$(@D) THREADS=$(EM_THREADS) \
	 $(GRID_SOLVER) -no_init -exit flow/checks/current_density.tcl > $(@D)/solve.log 2>&1 \
	 || echo "$*: the solve stopped, see $(@D)/solve.log"

service-grid-current: $(SERVICE_EM_GRID_FIGURES)
	@$(PYTHON) scripts/check_service_grid.py --tech-lef $(EM_TECH_LEF) --cell-lef $(SERVICE_EM_CELL_LEF) \
	    $(addprefix --lef ,$(EM_MACRO_LEFS) $(SERVICE_EM_BLOCK_LEF)) \
	    --def beacon_group $(SERVICE_EM_DEF_beacon_group) --def fayette_core $(SERVICE_EM_DEF_fayette_core) \
	    $(foreach solve,$(SERVICE_EM_SOLVES),--solve $(call service_em_level,$(notdir $(solve))) $(patsubst %/,%,$(dir $(solve))) \
	        $(call service_em_instance,$(notdir $(solve))) $(SERVICE_EM_DIR)/grid/$(solve)/solve.fig) \
	    $(service_em_grade) --nominal $(SERVICE_EM_NOMINAL) \
	    --share beacon_group $(SERVICE_EM_SHARE_beacon_group) --share fayette_core $(SERVICE_EM_SHARE_fayette_core) \
	    --drop-total $(SERVICE_EM_DROP_TOTAL) --pin-tolerance $(SERVICE_EM_PIN_TOLERANCE) \
	    --table $(SERVICE_EM_DIR)/grid/worst.txt --pins $(SERVICE_EM_DIR)/grid/pins.txt

# ============================================================================
# Clock nets
# ============================================================================
# The clock check takes every clock net as toggling each cycle, so its
# figures do not depend on the load. It runs as before on release 1.4's
# layouts and sign-off parasitics.
SERVICE_EM_INPUTS = EM_DIR=$(SERVICE_EM_DIR) EM_BLOCK_LEF=$(SERVICE_EM_BLOCK_LEF) \
                    EM_VIEW_DIR=$(SERVICE_EM_LAYOUT)/beacon_group/views \
                    $(foreach level,$(EM_LEVELS),EM_DEF_$(level)=$(SERVICE_EM_DEF_$(level)) \
                        EM_SIGNOFF_$(level)=$(SERVICE_EM_SIGNOFF_$(level)))

service-clock-current:
	@$(MAKE) --no-print-directory $(SERVICE_EM_INPUTS) clock-current

# ============================================================================
# Signal nets
# ============================================================================
# Every signal net of both levels at every corner, each at the largest
# toggle rate that a load or partition instance gives it
# $(1): load, $(2): u_groupN or fayette_core
service_em_activity = $(or $(SERVICE_EM_ACTIVITY_$(1)_$(2)),$(SERVICE_ACTIVITY_DIR)/$(1)/$(2).nets)

$(foreach instance,$(SERVICE_EM_PARTITIONS),$(eval \
    SERVICE_EM_ACTIVITY_release_1_4_$(instance) ?= $(SERVICE_EM_SIGNOFF_beacon_group)/activity/activity.tcl))
SERVICE_EM_ACTIVITY_release_1_4_fayette_core ?= $(SERVICE_EM_SIGNOFF_fayette_core)/activity/activity.tcl

# Signal nets that the SPEF, the layout and the activity do not all know,
# as a share of the level's signal nets
SERVICE_EM_UNMATCHED := 0.1

SERVICE_EM_LIBS_beacon_group = $(call em_libs,$(1))
SERVICE_EM_LIBS_fayette_core = $(call em_libs,$(1)) $(SERVICE_EM_LAYOUT)/beacon_group/views/beacon_group_$(EM_VIEW_$(1)).lib

SERVICE_EM_SIGNAL_FIGURES := $(foreach level,$(EM_LEVELS),$(foreach corner,$(EM_CORNERS),\
                              $(SERVICE_EM_DIR)/signal/$(level)_$(corner).fig))

$(SERVICE_EM_DIR)/signal/%.fig: em-always
	@mkdir -p $(@D)
	@rm -f $@
	@FIGURES=$@ TECH_LEF=$(EM_TECH_LEF) LEF_FILES="$(SERVICE_EM_LEFS_$(call em_level,$*))" \
	 DEF_FILE=$(SERVICE_EM_DEF_$(call em_level,$*)) THREADS=$(EM_THREADS) \
	 LIBERTY_FILES="$(call SERVICE_EM_LIBS_$(call em_level,$*),$(call em_corner,$*))" \
	 SDC_FILE=constraints/$(call em_level,$*).func.sdc \
	 SPEF_FILE=$(SERVICE_EM_SIGNOFF_$(call em_level,$*))/parasitics/$(EM_CORNER_$(call em_corner,$*)).spef \
	 $(PNR_TOOL) -exit -no_init flow/checks/signal_current.tcl > $(basename $@).log 2>&1 \
	 || echo "$*: the session stopped, see $(basename $@).log"

service-signal-current: $(SERVICE_EM_SIGNAL_FIGURES)
	@$(PYTHON) scripts/check_signal_current.py --tech-lef $(EM_TECH_LEF) \
	    $(foreach level,$(EM_LEVELS),$(foreach corner,$(EM_CORNERS),--run $(level) $(corner) $(EM_VOLTS_$(corner)) \
	        $(SERVICE_EM_DEF_$(level)) $(SERVICE_EM_SIGNOFF_$(level))/parasitics/$(EM_CORNER_$(corner)).spef \
	        $(SERVICE_EM_DIR)/signal/$(level)_$(corner).fig)) \
	    $(foreach corner,$(EM_CORNERS),$(addprefix --liberty $(corner) ,$(call SERVICE_EM_LIBS_fayette_core,$(corner)))) \
	    $(foreach load,$(SERVICE_EM_LOADS),$(foreach instance,$(SERVICE_EM_PARTITIONS),\
	        --activity beacon_group $(load)/$(instance) $(call service_em_activity,$(load),$(instance))) \
	        --activity fayette_core $(load)/top $(call service_em_activity,$(load),fayette_core)) \
	    $(service_em_grade) --ac-factor $(EM_AC_FACTOR) --heating $(EM_HEATING) --unmatched $(SERVICE_EM_UNMATCHED) \
	    --table $(SERVICE_EM_DIR)/signal/worst.txt

# ============================================================================
# Self-test on the cases
# ============================================================================
SERVICE_EM_CASES := tests/cases/service_em

service-em-selftest:
	@mkdir -p $(SERVICE_EM_DIR)/selftest
	@$(PYTHON) scripts/check_selftest.py --cases $(SERVICE_EM_CASES)/cases.txt --built $(SERVICE_EM_DIR)/selftest \
	    --log $(SERVICE_EM_DIR)/selftest/case.log
