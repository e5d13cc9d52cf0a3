# ============================================================================
# checks.mk : flat timing, flat clock and figures across both levels
# ============================================================================

ifndef PNR_TOOL
include tools/tools.mk
endif

BUILD        ?= build
PYTHON       ?= python3
KIT_DIR      ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
CHECKS_DIR   ?= $(BUILD)/checks

.PHONY: flat-timing flat-clock flat-estimate utilization ir-total goals-figures checks \
        checks-selftest checks-always

checks: flat-timing flat-clock utilization ir-total goals-figures

# Session outputs are made again on every call, so that a check never judges
# an old run
checks-always:

# ============================================================================
# Inputs
# ============================================================================
# Sign-off runs of both levels, as make signoff writes them
PARTITION_SIGNOFF ?= $(BUILD)/signoff/beacon_group
TOP_SIGNOFF       ?= $(BUILD)/signoff/fayette_core

FLAT_CORNERS := slow fast
FLAT_MODES   := func shift capture
CORNER_slow  := slow_1p08V_125C
CORNER_fast  := fast_1p32V_m40C

# The kit has no memory view at -40 C, so the fast corner takes the -55 C one
MEMORIES  := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
LIBS_slow := $(KIT_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $(foreach memory,$(MEMORIES),$(KIT_DIR)/sg13g2_sram/lib/$(memory)_slow_1p08V_125C.lib)
LIBS_fast := $(KIT_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
             $(foreach memory,$(MEMORIES),$(KIT_DIR)/sg13g2_sram/lib/$(memory)_fast_1p32V_m55C.lib)

# Parasitics of the slow corner are the maximum RC, those of the fast corner
# the minimum
FLAT_PARTITION_NETLIST ?= $(PARTITION_SIGNOFF)/layout/final.v
FLAT_PARTITION_SPEF_slow ?= $(PARTITION_SIGNOFF)/parasitics/$(CORNER_slow).spef
FLAT_PARTITION_SPEF_fast ?= $(PARTITION_SIGNOFF)/parasitics/$(CORNER_fast).spef
FLAT_TOP_NETLIST ?= $(TOP_SIGNOFF)/layout/final.v
FLAT_TOP_SPEF_slow ?= $(TOP_SIGNOFF)/parasitics/$(CORNER_slow).spef
FLAT_TOP_SPEF_fast ?= $(TOP_SIGNOFF)/parasitics/$(CORNER_fast).spef

FLAT_TOP_DESIGN  ?= fayette_core
FLAT_PARTITIONS  ?= u_group0 u_group1 u_group2 u_group3
FLAT_SDC_func    ?= constraints/fayette_core.func.sdc
FLAT_SDC_shift   ?= constraints/fayette_core.shift.sdc
FLAT_SDC_capture ?= constraints/fayette_core.capture.sdc

# Each reset port with the clock of the domain that it resets. In the test
# modes the tester drives them on those clocks, so removal and recovery from
# every one of them must be timed.
FLAT_RESET_PORTS := rst_core_n:clk_core rst_host_n:clk_host rst_apb_n:clk_apb
FLAT_TEST_MODES  := shift capture

# ----------------------------------------------------------------------------
# Levels before their sign-off runs
# ----------------------------------------------------------------------------
# FLAT_TOP=final takes the routed netlists of both levels and the SPEF of each
# corner that their final stages write, scaled from one extraction as
# sign-off scales its own. FLAT_TOP=placed takes the top's detailed placement
# with wires estimated from the platform's values, which are the same at both
# corners.
PARTITION_FINAL ?= $(BUILD)/beacon_group/final/14_final
TOP_FINAL       ?= $(BUILD)/fayette_core/final/13_final
PLACED_TOP      ?= $(BUILD)/fayette_core/place/8_detail_place.odb
PARTITION_VIEW  ?= $(BUILD)/beacon_group/views/beacon_group_slow.lib
ESTIMATE_DIR    := $(CHECKS_DIR)/placed_top

ifeq ($(FLAT_TOP),final)
FLAT_PARTITION_NETLIST   := $(PARTITION_FINAL).v
FLAT_PARTITION_SPEF_slow := $(PARTITION_FINAL)_slow.spef
FLAT_PARTITION_SPEF_fast := $(PARTITION_FINAL)_fast.spef
FLAT_TOP_NETLIST         := $(TOP_FINAL).v
FLAT_TOP_SPEF_slow       := $(TOP_FINAL)_slow.spef
FLAT_TOP_SPEF_fast       := $(TOP_FINAL)_fast.spef
endif

ifeq ($(FLAT_TOP),placed)
FLAT_TOP_NETLIST   := $(ESTIMATE_DIR)/$(FLAT_TOP_DESIGN).v
FLAT_TOP_SPEF_slow := $(ESTIMATE_DIR)/$(FLAT_TOP_DESIGN).spef
FLAT_TOP_SPEF_fast := $(ESTIMATE_DIR)/$(FLAT_TOP_DESIGN).spef
FLAT_TOP_INPUTS    := $(ESTIMATE_DIR)/$(FLAT_TOP_DESIGN).spef
endif

$(ESTIMATE_DIR)/$(FLAT_TOP_DESIGN).v $(ESTIMATE_DIR)/$(FLAT_TOP_DESIGN).spef &: \
        $(PLACED_TOP) $(PARTITION_VIEW) flow/checks/estimate.tcl
	@mkdir -p $(ESTIMATE_DIR)
	@echo "$(FLAT_TOP_DESIGN): estimated parasitics of the placement"
	@LIBERTY_FILES="$(LIBS_slow) $(PARTITION_VIEW)" PLATFORM_DIR=$(PLATFORM_DIR) STAGE_IN=$(PLACED_TOP) \
	 SPEF_FILE=$(ESTIMATE_DIR)/$(FLAT_TOP_DESIGN).spef NETLIST_FILE=$(ESTIMATE_DIR)/$(FLAT_TOP_DESIGN).v \
	 $(PNR_TOOL) -exit -no_init flow/checks/estimate.tcl > $(ESTIMATE_DIR)/estimate.log 2>&1 \
	 || { tail -n 20 $(ESTIMATE_DIR)/estimate.log; exit 1; }

flat-estimate: $(ESTIMATE_DIR)/$(FLAT_TOP_DESIGN).spef

# ============================================================================
# Flat sessions
# ============================================================================
# Both netlists linked, each partition instance annotated from the partition's
# own parasitics, one mode and one corner a session
# $(1) mode, $(2) corner, $(3) script, $(4) output without its extension
define flat_session
@mkdir -p $(dir $(4))
@rm -f $(4).fig $(4).rpt
@LIBERTY_FILES="$(LIBS_$(2))" TOP_DESIGN=$(FLAT_TOP_DESIGN) \
 PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) PARTITION_SPEF=$(FLAT_PARTITION_SPEF_$(2)) \
 PARTITION_INSTANCES="$(FLAT_PARTITIONS)" \
 TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF_$(2)) SDC_FILE=$(FLAT_SDC_$(1)) \
 CLOCK_NAME=clk_core RESET_PORTS="$(FLAT_RESET_PORTS)" FIGURES=$(4).fig PATH_REPORT=$(4).rpt \
 $(PNR_TOOL) -exit -no_init $(3) > $(4).log 2>&1 \
 || echo "$(notdir $(4)): the session stopped, see $(4).log"
endef

# ----------------------------------------------------------------------------
# Flat timing, each mode at the slow and the fast corner
# ----------------------------------------------------------------------------
FLAT_TIMING_DIR     := $(CHECKS_DIR)/flat_timing
FLAT_TIMING_FIGURES := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
                           $(FLAT_TIMING_DIR)/$(mode)_$(corner).fig))

$(FLAT_TIMING_DIR)/%.fig: checks-always $(FLAT_TOP_INPUTS)
	$(call flat_session,$(firstword $(subst _, ,$*)),$(lastword $(subst _, ,$*)),\
	    flow/checks/flat_timing.tcl,$(basename $@))

# Hold on the paths between the levels keeps the margin that the top's repair
# gives them (Fayette-BSG floorplan, section 12.6)
FLAT_BETWEEN_HOLD_MIN := 0.020

flat-timing: $(FLAT_TIMING_FIGURES)
	@$(PYTHON) scripts/check_flat_timing.py --between-hold-min $(FLAT_BETWEEN_HOLD_MIN) \
	    $(addprefix --reset-port ,$(FLAT_RESET_PORTS)) $(addprefix --test-mode ,$(FLAT_TEST_MODES)) $^

# ----------------------------------------------------------------------------
# Flat clock, insertion delay and skew of clk_core over both levels
# ----------------------------------------------------------------------------
# The specification's limits, over every core register and macro clock pin at
# the slow corner
INSERTION_MAX := 5.1
SKEW_MAX      := 0.7

FLAT_CLOCK_FIGURES := $(CHECKS_DIR)/flat_clock/func_slow.fig

$(FLAT_CLOCK_FIGURES): checks-always $(FLAT_TOP_INPUTS)
	$(call flat_session,func,slow,flow/checks/flat_clock.tcl,$(basename $@))

flat-clock: $(FLAT_CLOCK_FIGURES)
	@$(PYTHON) scripts/check_flat_clock.py $(addprefix --partition ,$(FLAT_PARTITIONS)) \
	    --insertion-max $(INSERTION_MAX) --skew-max $(SKEW_MAX) $<

# ============================================================================
# Utilization of each level, at the floorplan and in the final database
# ============================================================================
UTILIZATION_TARGET    := 52
UTILIZATION_TOLERANCE := 1

beacon_group_FLOORPLAN_DB ?= $(BUILD)/beacon_group/floorplan/1_floorplan.odb
beacon_group_FINAL_DB     ?= $(PARTITION_FINAL).odb
fayette_core_FLOORPLAN_DB ?= $(BUILD)/fayette_core/floorplan/1_floorplan.odb
fayette_core_FINAL_DB     ?= $(TOP_FINAL).odb

UTILIZATION_DIR     := $(CHECKS_DIR)/utilization
UTILIZATION_FIGURES := $(foreach level,beacon_group fayette_core,$(foreach stage,FLOORPLAN FINAL,\
                           $(UTILIZATION_DIR)/$(level)_$(stage).fig))

$(UTILIZATION_DIR)/%.fig: checks-always
	@mkdir -p $(@D)
	@rm -f $@
	@STAGE_IN=$($*_DB) FIGURES=$@ $(PNR_TOOL) -exit -no_init flow/checks/utilization.tcl \
	    > $(basename $@).log 2>&1 || echo "$*: the session stopped, see $(basename $@).log"

utilization: $(UTILIZATION_FIGURES)
	@$(PYTHON) scripts/check_utilization.py --target $(UTILIZATION_TARGET) \
	    --tolerance $(UTILIZATION_TOLERANCE) \
	    --partition-floorplan $(UTILIZATION_DIR)/beacon_group_FLOORPLAN.fig \
	    --partition-final $(UTILIZATION_DIR)/beacon_group_FINAL.fig \
	    --top-floorplan $(UTILIZATION_DIR)/fayette_core_FLOORPLAN.fig \
	    --top-final $(UTILIZATION_DIR)/fayette_core_FINAL.fig

# ============================================================================
# Static IR drop of both levels added per rail
# ============================================================================
IR_LIMIT   := 3.0
IR_REPORTS ?= $(PARTITION_SIGNOFF)/report.json $(TOP_SIGNOFF)/report.json

ir-total:
	@$(PYTHON) scripts/check_ir_total.py --limit $(IR_LIMIT) $(IR_REPORTS)

# ============================================================================
# Figures of the sustained run
# ============================================================================
GOALS_SOURCE ?= $(TOP_SIGNOFF)/report.json

goals-figures:
	@$(PYTHON) scripts/check_goals.py --limits signoff/fayette_core.limits.toml $(GOALS_SOURCE)

# ============================================================================
# Self-test of each check on its good and bad cases
# ============================================================================
CHECK_CASES := tests/cases/checks
CASE_DIR    := $(CHECKS_DIR)/selftest
FLAT_CASE   := $(CHECK_CASES)/flat

# $(1) case SDC, $(2) top SPEF, $(3) script, $(4) output without its extension,
# $(5) reset ports with their clocks
define flat_case
@mkdir -p $(dir $(4))
@rm -f $(4).fig
@LIBERTY_FILES="$(LIBS_slow)" TOP_DESIGN=core_case \
 PARTITION_NETLIST=$(FLAT_CASE)/group_case.v PARTITION_SPEF=$(FLAT_CASE)/group_case.spef \
 PARTITION_INSTANCES="u_group0 u_group1" \
 TOP_NETLIST=$(FLAT_CASE)/core_case.v TOP_SPEF=$(2) SDC_FILE=$(FLAT_CASE)/$(1) \
 CLOCK_NAME=clk_core RESET_PORTS="$(5)" FIGURES=$(4).fig PATH_REPORT=$(4).rpt \
 $(PNR_TOOL) -exit -no_init $(3) > $(4).log 2>&1 \
 || echo "$(notdir $(4)): the session stopped, see $(4).log"
endef

# The layout sessions time the small netlists of the flat cases, and one of
# them reads a database that does not exist. Every check then judges its
# good and bad cases.
checks-selftest:
	$(call flat_case,core_case.sdc,$(FLAT_CASE)/core_case.spef,flow/checks/flat_timing.tcl,$(CASE_DIR)/good/func_slow)
	$(call flat_case,core_case.sdc,$(FLAT_CASE)/core_case_open.spef,flow/checks/flat_timing.tcl,$(CASE_DIR)/open/func_slow)
	$(call flat_case,core_case_fast_clock.sdc,$(FLAT_CASE)/core_case.spef,flow/checks/flat_timing.tcl,$(CASE_DIR)/fast_clock/func_slow)
	$(call flat_case,core_case.sdc,$(FLAT_CASE)/absent.spef,flow/checks/flat_timing.tcl,$(CASE_DIR)/missing/func_slow)
	$(call flat_case,../flat_timing/core_case_capture.sdc,$(FLAT_CASE)/core_case.spef,flow/checks/flat_timing.tcl,$(CASE_DIR)/capture/capture_slow,rst_core_n:clk_core)
	$(call flat_case,../flat_timing/core_case_capture_cut.sdc,$(FLAT_CASE)/core_case.spef,flow/checks/flat_timing.tcl,$(CASE_DIR)/reset_cut/capture_slow,rst_core_n:clk_core)
	$(call flat_case,core_case.sdc,$(FLAT_CASE)/core_case.spef,flow/checks/flat_clock.tcl,$(CASE_DIR)/clock/func_slow)
	@mkdir -p $(CASE_DIR)/utilization
	@STAGE_IN=$(CHECK_CASES)/utilization/absent.odb FIGURES=$(CASE_DIR)/utilization/absent.fig \
	 $(PNR_TOOL) -exit -no_init flow/checks/utilization.tcl > $(CASE_DIR)/utilization/absent.log 2>&1 \
	 || echo "absent.odb: the session stopped, as it must"
	@$(PYTHON) scripts/check_selftest.py --cases $(CHECK_CASES)/cases.txt --built $(CASE_DIR) \
	    --log $(CASE_DIR)/case.log
