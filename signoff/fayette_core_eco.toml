# ============================================================================
# fayette_core_eco.toml : sign-off configuration of the top's ECO
# ============================================================================

include = ["signoff/fayette_core.limits.toml", "signoff/fayette_core.common.toml"]
design = "build/eco/designs/fayette_core.json"

# Release 1.2: release 1.1's routed top with spare cells, around the
# partition of release 1.2. The top boxes the partition, so its synthesized
# netlist is release 1.1's.
[files]
synth = "build/fayette_core/synth/fayette_core.v"
def = "build/eco/fayette_core/final/13_final.def"
gds = "build/eco/fayette_core/final/fayette_core.gds"

# ============================================================================
# Hardened partition
# ============================================================================
# The partition of release 1.2, whose own whole run is the ECO's
[[macro]]
name = "beacon_group"
lef = "build/eco/beacon_group/views/beacon_group.lef"
gds = "build/eco/beacon_group/final/beacon_group.gds"
lib = { slow = "build/eco/beacon_group/views/beacon_group_slow.lib", typical = "build/eco/beacon_group/views/beacon_group_typical.lib", fast = "build/eco/beacon_group/views/beacon_group_fast.lib" }
report = "build/signoff/beacon_group_eco/report.json"

# ============================================================================
# Frozen layout
# ============================================================================
[frozen]
start = "build/fayette_core/final/13_final.def"
keep = ["ports", "logic", "placement", "clock_tree", "pins", "pin_order", "outline"]
except = ["spare_*"]
reason = "the spare cells and their tie cells (spare_*) are logic that release 1.1 lacks, and the spare flops are added loads of leaf clock nets. They take free sites and move no cell of release 1.1, and the stage fails if any such cell moves."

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

# Functional power within 1% of release 1.1's 58.323 mW (run 018)
[[goal]]
figure = "power_mw"
max = 58.906

# ============================================================================
# Generated files
# ============================================================================
# The list of spare cells is committed as the ECO stage writes it
[[rebuilt]]
committed = "eco/spares/fayette_core.csv"
built = "build/eco/fayette_core/route/12_1_eco.spares.csv"
