# ============================================================================
# beacon_group_recovery.toml : sign-off configuration of release 1.4's partition
# ============================================================================

include = ["signoff/beacon_group.limits.toml", "signoff/beacon_group.common.toml"]
design = "build/recovery/designs/beacon_group.json"

# Release 1.4: the partition with the power patch, synthesized and laid out
# again inside release 1.2's outline and pins
[files]
synth = "build/recovery/beacon_group/synth/beacon_group.v"
def = "build/recovery/beacon_group/final/14_final.def"
gds = "build/recovery/beacon_group/final/beacon_group.gds"

# ============================================================================
# Frozen layout
# ============================================================================
# A new layout: only the ports, their pins and order, and the outline are
# release 1.2's
[frozen]
start = "build/eco/beacon_group/final/14_final.def"
keep = ["ports", "pins", "pin_order", "outline"]

# ============================================================================
# Targets of the release
# ============================================================================
# Functional power at most 12.46 mW, so that the block reaches 55.5 mW
[[goal]]
figure = "power_mw"
max = 12.46

# ============================================================================
# Generated files
# ============================================================================
# The spare list is committed as the spare stage writes it
[[rebuilt]]
committed = "eco/spares/beacon_group_recovery.csv"
built = "build/recovery/beacon_group/cts/10_1_spares.spares.csv"

# Whether each spare flop's leaf clock is gated, as the integration notes give it
[[rebuilt]]
committed = "eco/spares/spare_flop_clocks_recovery.csv"
built = "build/recovery/compare/spare_flop_clocks.csv"
