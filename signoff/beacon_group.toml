# ============================================================================
# beacon_group.toml : sign-off configuration of the partition
# ============================================================================

include = ["signoff/beacon_group.limits.toml", "signoff/beacon_group.common.toml", "signoff/beacon_group.layout.toml"]
design = "designs/beacon_group.json"

[files]
synth = "build/beacon_group/synth/beacon_group.v"
