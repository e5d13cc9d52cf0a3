# ============================================================================
# recovery.mk : release 1.4, power recovery in the partition
# ============================================================================

RECOVERY_DIR          ?= $(BUILD)/recovery
RECOVERY_POWER_PATCH  := eco/power.patch
RECOVERY_REVISION     := eco/revision14.patch

.PHONY: recovery-rtl

# ============================================================================
# Patched RTL
# ============================================================================
# One copy serves both levels: release 1.2's memory-idle partition file with
# the power patch, the units that the power patch touches, and the register
# bank with release 1.3's revision field set to release 1.4
RECOVERY_PATCHED := rtl/beacon_group.sv rtl/chip_generator.sv rtl/slot_sequencer.sv \
                    rtl/carrier_rotator.sv rtl/memory_port.sv rtl/register_bank.sv
RECOVERY_RTL_FILES := $(addprefix $(RECOVERY_DIR)/,$(RECOVERY_PATCHED))

$(RECOVERY_RTL_FILES) &: $(filter-out rtl/beacon_group.sv,$(RECOVERY_PATCHED)) $(ECO_RTL) \
        $(RECOVERY_POWER_PATCH) $(METAL_PATCH) $(RECOVERY_REVISION)
	@rm -f $(RECOVERY_RTL_FILES)
	@mkdir -p $(RECOVERY_DIR)/rtl
	@cp $(filter-out rtl/beacon_group.sv,$(RECOVERY_PATCHED)) $(RECOVERY_DIR)/rtl/
	@cp $(ECO_RTL) $(RECOVERY_DIR)/rtl/beacon_group.sv
	@for patch in $(RECOVERY_POWER_PATCH) $(METAL_PATCH) $(RECOVERY_REVISION); do \
	    patch --quiet --batch --no-backup-if-mismatch --reject-file=- -p1 -d $(RECOVERY_DIR) < $$patch \
	        || { rm -f $(RECOVERY_RTL_FILES); echo "recovery: $$patch does not apply"; exit 1; }; \
	done

recovery_rtl = $(foreach file,$(1),$(if $(filter $(file),$(RECOVERY_PATCHED)),$(RECOVERY_DIR)/$(file),$(file)))
RECOVERY_RTL_beacon_group := $(call recovery_rtl,$(beacon_group_RTL))
RECOVERY_RTL_fayette_core := $(call recovery_rtl,$(fayette_core_RTL))

# Both design descriptions from the one list of patched files. The
# partition's bench is the top's bench around u_group0, so its bench list
# takes the same copies. The bench copies and any added bench files come
# from eco/recovery_bench.mk.
RECOVERY_BENCH_PATCHED := tb/fayette_tb_pkg.sv tb/fayette_tb.sv
RECOVERY_BENCH_FILES   := $(addprefix $(RECOVERY_DIR)/,$(RECOVERY_BENCH_PATCHED))

recovery_replace = $(foreach file,$(RECOVERY_PATCHED),--replace $(file)=$(RECOVERY_DIR)/$(file) \
                       --bench $(file)=$(RECOVERY_DIR)/$(file)) \
                   $(foreach file,$(RECOVERY_BENCH_PATCHED),--bench $(file)=$(RECOVERY_DIR)/$(file)) \
                   $(RECOVERY_BENCH_ADD)

$(RECOVERY_DIR)/designs/beacon_group.json: designs/beacon_group.json eco/design.py eco/recovery.mk $(RECOVERY_BENCH_FILES)
	@mkdir -p $(@D)
	@$(PYTHON) eco/design.py $< $@ --unlisted $(recovery_replace)

$(RECOVERY_DIR)/designs/fayette_core.json: design.json eco/design.py eco/recovery.mk $(RECOVERY_BENCH_FILES)
	@mkdir -p $(@D)
	@$(PYTHON) eco/design.py $< $@ --unlisted $(recovery_replace)

recovery-rtl: $(RECOVERY_RTL_FILES) $(RECOVERY_DIR)/designs/beacon_group.json $(RECOVERY_DIR)/designs/fayette_core.json

# ============================================================================
# Synthesis of the patched partition
# ============================================================================
# Release 1.1's rule and settings, with the release's folder as build folder
RECOVERY_SYNTH := $(RECOVERY_DIR)/beacon_group/synth/beacon_group.v

# The layout's own make builds the netlist with the flow's rule, so these
# rules stand only in the outer make
ifndef RECOVERY_INNER
$(RECOVERY_SYNTH): $(RECOVERY_RTL_FILES) $(SYNTH_SCRIPT) $(CONSTRAINTS)
	@$(MAKE) --no-print-directory BUILD=$(RECOVERY_DIR) BUILD_DIR=$(RECOVERY_DIR) RECOVERY_INNER=1 \
	    beacon_group_RTL="$(RECOVERY_RTL_beacon_group)" $@

.PHONY: recovery-synth
recovery-synth: $(RECOVERY_SYNTH)
endif

# ============================================================================
# Layout of the patched partition
# ============================================================================
# Release 1.1's stages and scripts, with the release's folder as build
# folder, and a stage between the clock tree and its repair that sows spare
# cells as release 1.2 did
RECOVERY_PARTITION := $(RECOVERY_DIR)/beacon_group
RECOVERY_SPARES    := $(RECOVERY_PARTITION)/cts/10_1_spares
RECOVERY_CLONE     := $(RECOVERY_DIR)/clone/release12_clock.tcl
RECOVERY_SEED      := $(RECOVERY_PARTITION)/floorplan/3_1_seed

# Release 1.2's core, which the seed stage checks against its database
RECOVERY_CORE_SIZE := 1452.00 725.76

RECOVERY_MAKE = $(MAKE) --no-print-directory BUILD=$(RECOVERY_DIR) BUILD_DIR=$(RECOVERY_DIR) \
                RECOVERY_DIR=$(RECOVERY_DIR) RECOVERY_INNER=1 beacon_group_RTL="$(RECOVERY_RTL_beacon_group)" \
                CORE_SIZE="$(RECOVERY_CORE_SIZE)" \
                PARTITION_REPAIR_INPUT=$(RECOVERY_SPARES).odb beacon_group_PLACE_INPUT=$(RECOVERY_SEED).odb \
                PARTITION_CTS_SCRIPT=eco/recovery/clock_clone.tcl CLOCK_CLONE=$(RECOVERY_CLONE)

$(RECOVERY_SPARES).odb: $(RECOVERY_PARTITION)/cts/10_cts.odb eco/recovery/spare_stage.tcl \
        $(ECO_SCRIPTS)/eco_procs.tcl $(ECO_SCRIPTS)/spares.tcl $(LATE_COMMON) \
        $(FLOW_DIR)/beacon_group/settings.tcl $(beacon_group_SDC)
	@echo "beacon_group: spares"
	@DESIGN=beacon_group FLOW_DIR=$(FLOW_DIR) ECO_SCRIPTS=$(ECO_SCRIPTS) KIT_DIR=$(KIT_DIR) \
	 PLATFORM_DIR=$(PLATFORM_DIR) SDC_FILE=$(beacon_group_SDC) EXTRA_LEFS= EXTRA_LIBS= \
	 LAYOUT_OPTIONS=$(LAYOUT_OPTIONS) STAGE_IN=$(RECOVERY_PARTITION)/cts/10_cts.odb STAGE_OUT=$(RECOVERY_SPARES) \
	 $(PNR_TOOL) -exit -no_init eco/recovery/spare_stage.tcl > $(RECOVERY_SPARES).log 2>&1 \
	 || { tail -n 30 $(RECOVERY_SPARES).log; exit 1; }
	@cat $(RECOVERY_SPARES).rpt

# The stage scripts read these from their environment
ifdef RECOVERY_INNER
export CORE_SIZE CLOCK_CLONE
endif

.PHONY: recovery-place recovery-layout
ifndef RECOVERY_INNER
recovery-place: $(RECOVERY_SYNTH) $(RECOVERY_CLONE)
	@$(RECOVERY_MAKE) place-beacon_group

recovery-layout: $(RECOVERY_SYNTH) $(RECOVERY_CLONE)
	@$(RECOVERY_MAKE) layout-beacon_group
endif

# ============================================================================
# Spare list and spare-flop clocks
# ============================================================================
# The spare stage's list is committed, and the clock gate of each spare
# flop's leaf is written from the routed netlist; sign-off checks both
$(RECOVERY_DIR)/compare/spare_flop_clocks.csv: $(RECOVERY_PARTITION)/final/14_final.v \
        eco/spares/beacon_group_recovery.csv eco/spare_flop_clocks.py
	@mkdir -p $(@D)
	@$(PYTHON) eco/spare_flop_clocks.py --output $@ \
	    --level beacon_group $(RECOVERY_PARTITION)/final/14_final.v eco/spares/beacon_group_recovery.csv


# ============================================================================
# Sign-off runs
# ============================================================================
.PHONY: signoff-recovery-beacon_group signoff-recovery-fayette_core
ifndef RECOVERY_INNER
# The layout's files come from the layout's own make, so the spare-flop
# table is made once that has run. That make reads release 1.2's partition,
# which this make builds first: made by both at once beside release 1.2's
# own sign-off run, its stages raced.
signoff-recovery-beacon_group: recovery-rtl | $(ECO_PARTITION_FILES)
	@$(MAKE) --no-print-directory recovery-layout
	@$(MAKE) --no-print-directory $(RECOVERY_DIR)/compare/spare_flop_clocks.csv
	signoff run signoff/beacon_group_recovery.toml --out $(SIGNOFF_OUT)/beacon_group_recovery

signoff-recovery-fayette_core: recovery-rtl recovery-top-layout
	signoff run signoff/fayette_core_recovery.toml --out $(SIGNOFF_OUT)/fayette_core_recovery
endif

# ============================================================================
# Release 1.2's registers and clock network
# ============================================================================
# The partition's interface is kept to release 1.2's: its registers and clock
# gates are placed where release 1.2 has them before the first placement, and
# its clock tree is built again from release 1.2's buffers, places and nets

# Release 1.2's database is read in the outer make, whose build folder holds
# it, and is made only where it is missing, since its files are older than a
# fresh checkout
ifndef RECOVERY_INNER
$(RECOVERY_CLONE): eco/recovery/clock_extract.tcl | $(ECO_DIR)/beacon_group/final/14_final.odb
	@mkdir -p $(@D)
	@DESIGN=beacon_group FLOW_DIR=$(FLOW_DIR) KIT_DIR=$(KIT_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	 SDC_FILE=$(beacon_group_SDC) EXTRA_LEFS= EXTRA_LIBS= STAGE_IN=$(ECO_DIR)/beacon_group/final/14_final.odb \
	 STAGE_OUT=$(basename $@) OUTPUT=$@ \
	 $(PNR_TOOL) -exit -no_init eco/recovery/clock_extract.tcl > $(basename $@).log 2>&1 \
	 || { tail -n 30 $(basename $@).log; exit 1; }
endif

$(RECOVERY_SEED).odb: $(RECOVERY_PARTITION)/floorplan/3_grid.odb $(RECOVERY_CLONE) eco/recovery/place_seed.tcl \
        $(FLOW_COMMON) $(FLOW_DIR)/beacon_group/settings.tcl $(beacon_group_SDC)
	@echo "beacon_group: seed"
	@DESIGN=beacon_group FLOW_DIR=$(FLOW_DIR) KIT_DIR=$(KIT_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	 SDC_FILE=$(beacon_group_SDC) EXTRA_LEFS= EXTRA_LIBS= CLOCK_CLONE=$(RECOVERY_CLONE) \
	 STAGE_IN=$< STAGE_OUT=$(RECOVERY_SEED) \
	 $(PNR_TOOL) -exit -no_init eco/recovery/place_seed.tcl > $(RECOVERY_SEED).log 2>&1 \
	 || { tail -n 30 $(RECOVERY_SEED).log; exit 1; }
	@cat $(RECOVERY_SEED).rpt
$(RECOVERY_PARTITION)/cts/10_cts.odb: $(RECOVERY_CLONE)
