# ============================================================================
# fayette_core.toml : sign-off configuration of the top level
# ============================================================================

include = ["signoff/fayette_core.limits.toml", "signoff/fayette_core.common.toml", "signoff/fayette_core.layout.toml"]
design = "design.json"

[files]
synth = "build/fayette_core/synth/fayette_core.v"

# ============================================================================
# Hardened partition
# ============================================================================
# Placed four times, with the LEF, GDS and Liberty of its own routed layout.
# Each timing view was written in a session of its own corner. The levels
# check finds the partition's own whole run under build/signoff.
[[macro]]
name = "beacon_group"
lef = "build/beacon_group/views/beacon_group.lef"
gds = "build/beacon_group/final/beacon_group.gds"
lib = { slow = "build/beacon_group/views/beacon_group_slow.lib", typical = "build/beacon_group/views/beacon_group_typical.lib", fast = "build/beacon_group/views/beacon_group_fast.lib" }
