# ============================================================================
# beacon_group_eco.toml : sign-off configuration of the partition's ECO
# ============================================================================

include = ["signoff/beacon_group.limits.toml", "signoff/beacon_group.common.toml"]
design = "build/eco/designs/beacon_group.json"

# Release 1.2: release 1.1's routed partition with each memory's enable
# gated by the scan enable, and spare cells
[files]
synth = "build/eco/beacon_group/synth/beacon_group.v"
def = "build/eco/beacon_group/final/14_final.def"
gds = "build/eco/beacon_group/final/beacon_group.gds"

# ============================================================================
# Frozen layout
# ============================================================================
[frozen]
start = "build/beacon_group/final/14_final.def"
keep = ["ports", "placement", "clock_tree", "pins", "pin_order", "outline"]
except = ["spare_*"]
reason = "the spare flops (spare_*) are added loads of leaf clock nets. The gate at each memory's enable pin and the other spare cells take free sites and move no cell of release 1.1, and the stage fails if any such cell moves."

# ============================================================================
# Targets of the ECO
# ============================================================================
# No cell of release 1.1 moves or changes size
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Recorded: cells added and removed, nets routed again
[[goal]]
figure = "cells_added"

[[goal]]
figure = "cells_removed"

[[goal]]
figure = "nets_rerouted"

# Functional power within 1% of release 1.1's 13.173 mW (run 018)
[[goal]]
figure = "power_mw"
max = 13.305

# ============================================================================
# Generated files
# ============================================================================
# The list of spare cells is committed as the ECO stage writes it
[[rebuilt]]
committed = "eco/spares/beacon_group.csv"
built = "build/eco/beacon_group/route/13_1_eco.spares.csv"
