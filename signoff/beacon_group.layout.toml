# ============================================================================
# beacon_group.layout.toml : layout files of the partition
# ============================================================================

# Routed partition as the flow leaves it. Sign-off reads the DEF, since its
# own sessions cannot read the flow's database.
[files]
def = "build/beacon_group/final/14_final.def"
gds = "build/beacon_group/final/beacon_group.gds"
