# ============================================================================
# em.mk : current density of the supply grids and clock nets
# ============================================================================

ifndef PNR_TOOL
include tools/tools.mk
endif

BUILD        ?= build
PYTHON       ?= python3
KIT_DIR      ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
EM_DIR       ?= $(BUILD)/checks/current_density
EM_THREADS   ?= 2

.PHONY: current-density grid-current clock-current current-density-selftest em-always

em-always:

current-density: grid-current clock-current

# ============================================================================
# Grade
# ============================================================================
# The kit's figures hold for 11 years at 105 C (SG13G2 Process
# Specification, section 2.15). Black's equation carries them to the grade's
# 15 years at 125 C. The kit gives neither its exponent nor its activation
# energy, so the values usual for aluminium wiring are taken; the higher
# energy gives the larger reduction for the hotter wire.
EM_YEARS      := 15
EM_CELSIUS    := 125
EM_EXPONENT   := 2
EM_ACTIVATION := 0.9

# A clock wire's rectified average in one direction is held to the DC
# figure, with no credit for the reverse half. Its RMS current may warm it
# by 5 K at most.
EM_AC_FACTOR  := 1.0
EM_HEATING    := 5

# The specification's drop of each rail, both levels added
EM_DROP_LIMIT := 3.0

# ============================================================================
# Inputs
# ============================================================================
EM_LEVELS := beacon_group fayette_core

EM_DEF_beacon_group ?= $(BUILD)/beacon_group/final/14_final.def
EM_DEF_fayette_core ?= $(BUILD)/fayette_core/final/13_final.def
EM_SIGNOFF_beacon_group ?= $(BUILD)/signoff/beacon_group
EM_SIGNOFF_fayette_core ?= $(BUILD)/signoff/fayette_core

# Instance powers of the worst power case and its supply: the functional
# mode at the fast corner in sign-off's convention is the highest total at
# both levels (scripts/power.mk, power-worst)
EM_POWER_DIR          ?= $(BUILD)/power/worst
EM_POWER_beacon_group ?= $(EM_POWER_DIR)/beacon_group/func_fast.instances.tsv
EM_POWER_fayette_core ?= $(EM_POWER_DIR)/fayette_core/func_fast.instances.tsv
EM_SUPPLY ?= 1.32

# The top draws each partition's whole power at its pins
EM_BLOCK_POWER_beacon_group :=
EM_BLOCK_POWER_fayette_core := beacon_group $(EM_POWER_beacon_group)

EM_TECH_LEF   := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
EM_MEMORIES   := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
EM_BLOCK_LEF  := $(BUILD)/beacon_group/views/beacon_group.lef
EM_MACRO_LEFS := $(foreach memory,$(EM_MEMORIES),$(KIT_DIR)/sg13g2_sram/lef/$(memory).lef)
EM_LEFS_beacon_group := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(EM_MACRO_LEFS)
EM_LEFS_fayette_core := $(EM_LEFS_beacon_group) $(EM_BLOCK_LEF)

# ============================================================================
# Supply grids
# ============================================================================
# The router's own grid solver joins each rail's cell currents at its vias,
# which leaves the rails without their currents and gave twice sign-off's
# drop on VSS. The grids are solved in OpenROAD, as sign-off solves them.
GRID_SOLVER ?= openroad -no_splash

EM_GRID_FIGURES := $(foreach level,$(EM_LEVELS),$(EM_DIR)/grid/$(level)/solve.fig)

$(EM_DIR)/grid/%/solve.fig: em-always
	@mkdir -p $(@D)
	@rm -f $@ $(@D)/*.csv
	@FIGURES=$@ TECH_LEF=$(EM_TECH_LEF) LEF_FILES="$(EM_LEFS_$*)" DEF_FILE=$(EM_DEF_$*) \
	 POWER_FILE=$(EM_POWER_$*) BLOCK_POWER="$(EM_BLOCK_POWER_$*)" SUPPLY_VOLTAGE=$(EM_SUPPLY) \
	 SUPPLY_NETS="VDD VSS" OUT_DIR=$(@D) THREADS=$(EM_THREADS) \
	 $(GRID_SOLVER) -no_init -exit flow/checks/current_density.tcl > $(@D)/solve.log 2>&1 \
	 || echo "$*: the solve stopped, see $(@D)/solve.log"

grid-current: $(EM_GRID_FIGURES)
	@$(PYTHON) scripts/check_current_density.py --tech-lef $(EM_TECH_LEF) \
	    $(addprefix --lef ,$(EM_MACRO_LEFS) $(EM_BLOCK_LEF)) \
	    $(foreach level,$(EM_LEVELS),--level $(level) $(EM_DEF_$(level)) $(EM_DIR)/grid/$(level)/solve.fig) \
	    $(foreach level,$(EM_LEVELS),--signoff $(level) $(EM_SIGNOFF_$(level))) \
	    --years $(EM_YEARS) --celsius $(EM_CELSIUS) --exponent $(EM_EXPONENT) \
	    --activation $(EM_ACTIVATION) --drop-limit $(EM_DROP_LIMIT) --table $(EM_DIR)/grid/worst.txt

# ============================================================================
# Clock nets
# ============================================================================
# Each level at every corner, with the extracted parasitics of its sign-off
# run and the transition at each net's driver. The fast corner's higher
# supply gives the largest currents. The kit has no memory view at -40 C, so
# the fast corner takes the -55 C one.
EM_CORNERS        := typ slow fast
EM_CORNER_typ     := typ_1p20V_25C
EM_CORNER_slow    := slow_1p08V_125C
EM_CORNER_fast    := fast_1p32V_m40C
EM_MEMORY_typ     := typ_1p20V_25C
EM_MEMORY_slow    := slow_1p08V_125C
EM_MEMORY_fast    := fast_1p32V_m55C
EM_VOLTS_typ      := 1.20
EM_VOLTS_slow     := 1.08
EM_VOLTS_fast     := 1.32
EM_VIEW_typ       := typical
EM_VIEW_slow      := slow
EM_VIEW_fast      := fast

em_libs = $(KIT_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_$(EM_CORNER_$(1)).lib \
          $(foreach memory,$(EM_MEMORIES),$(KIT_DIR)/sg13g2_sram/lib/$(memory)_$(EM_MEMORY_$(1)).lib)
EM_LIBS_beacon_group = $(call em_libs,$(1))
EM_VIEW_DIR ?= $(BUILD)/beacon_group/views
EM_LIBS_fayette_core = $(call em_libs,$(1)) $(EM_VIEW_DIR)/beacon_group_$(EM_VIEW_$(1)).lib

EM_CLOCK_FIGURES := $(foreach level,$(EM_LEVELS),$(foreach corner,$(EM_CORNERS),\
                        $(EM_DIR)/clock/$(level)_$(corner).fig))

em_level  = $(patsubst %_$(lastword $(subst _, ,$(1))),%,$(1))
em_corner = $(lastword $(subst _, ,$(1)))

$(EM_DIR)/clock/%.fig: em-always
	@mkdir -p $(@D)
	@rm -f $@
	@FIGURES=$@ TECH_LEF=$(EM_TECH_LEF) LEF_FILES="$(EM_LEFS_$(call em_level,$*))" \
	 DEF_FILE=$(EM_DEF_$(call em_level,$*)) THREADS=$(EM_THREADS) \
	 LIBERTY_FILES="$(call EM_LIBS_$(call em_level,$*),$(call em_corner,$*))" \
	 SDC_FILE=constraints/$(call em_level,$*).func.sdc \
	 SPEF_FILE=$(EM_SIGNOFF_$(call em_level,$*))/parasitics/$(EM_CORNER_$(call em_corner,$*)).spef \
	 $(PNR_TOOL) -exit -no_init flow/checks/current_density.tcl > $(basename $@).log 2>&1 \
	 || echo "$*: the session stopped, see $(basename $@).log"

clock-current: $(EM_CLOCK_FIGURES)
	@$(PYTHON) scripts/check_clock_current.py --tech-lef $(EM_TECH_LEF) \
	    $(foreach level,$(EM_LEVELS),$(foreach corner,$(EM_CORNERS),--run $(level) $(corner) $(EM_VOLTS_$(corner)) \
	        $(EM_DEF_$(level)) $(EM_SIGNOFF_$(level))/parasitics/$(EM_CORNER_$(corner)).spef \
	        $(EM_DIR)/clock/$(level)_$(corner).fig)) \
	    $(foreach corner,$(EM_CORNERS),$(addprefix --liberty $(corner) ,$(call EM_LIBS_fayette_core,$(corner)))) \
	    --years $(EM_YEARS) --celsius $(EM_CELSIUS) --exponent $(EM_EXPONENT) --activation $(EM_ACTIVATION) \
	    --ac-factor $(EM_AC_FACTOR) --heating $(EM_HEATING)

# ============================================================================
# Self-test on the cases
# ============================================================================
EM_CASES := tests/cases/em

current-density-selftest:
	@mkdir -p $(EM_DIR)/selftest
	@$(PYTHON) scripts/check_selftest.py --cases $(EM_CASES)/cases.txt --built $(EM_DIR)/selftest \
	    --log $(EM_DIR)/selftest/case.log
