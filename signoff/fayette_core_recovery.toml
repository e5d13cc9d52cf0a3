# ============================================================================
# fayette_core_recovery.toml : sign-off configuration of release 1.4's top
# ============================================================================

include = ["signoff/fayette_core.limits.toml", "signoff/fayette_core.common.toml"]
design = "build/recovery/designs/fayette_core.json"

# Release 1.4: release 1.3's routed top with STATUS.REVISION set to 0x14 by
# wires alone, around release 1.4's partition. The top boxes the partition,
# so its synthesized netlist is the patched RTL's.
[files]
synth = "build/recovery/fayette_core/synth/fayette_core.v"
def = "build/recovery/fayette_core/final/13_final.def"
gds = "build/recovery/fayette_core/final/fayette_core.gds"

# ============================================================================
# Hardened partition
# ============================================================================
# Release 1.4's partition, with its views and its own whole run
[[macro]]
name = "beacon_group"
lef = "build/recovery/beacon_group/views/beacon_group.lef"
gds = "build/recovery/beacon_group/final/beacon_group.gds"
lib = { slow = "build/recovery/beacon_group/views/beacon_group_slow.lib", typical = "build/recovery/beacon_group/views/beacon_group_typical.lib", fast = "build/recovery/beacon_group/views/beacon_group_fast.lib" }
report = "build/signoff/beacon_group_recovery/report.json"

# ============================================================================
# Frozen layout
# ============================================================================
# A metal-only change: the cells, their places and the base layers as in
# release 1.3, and every layer from Via3 up, fill included
[frozen]
start = "build/metal/fayette_core/final/13_final.def"
keep = ["ports", "placement", "clock_tree", "pins", "pin_order", "outline", "base_layers"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

# ============================================================================
# Targets of the release
# ============================================================================
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Recorded: nets routed again
[[goal]]
figure = "nets_rerouted"

# Block power in func at the typical corner, 95% of release 1.3's 58.46 mW
[[goal]]
figure = "power_mw"
max = 55.5

# ============================================================================
# Generated files
# ============================================================================
# The spares left after the change are committed as the stage writes them
[[rebuilt]]
committed = "eco/spares/fayette_core_recovery_left.csv"
built = "build/recovery/fayette_core/route/12_1_metal.spares_left.csv"
