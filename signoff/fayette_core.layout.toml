# ============================================================================
# fayette_core.layout.toml : layout files of the top level
# ============================================================================

# Routed top as the flow leaves it, with the routed partition merged into
# its GDS. Sign-off reads the DEF, since its own sessions cannot read the
# flow's database.
[files]
def = "build/fayette_core/final/13_final.def"
gds = "build/fayette_core/final/fayette_core.gds"
