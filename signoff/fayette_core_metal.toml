# ============================================================================
# fayette_core_metal.toml : sign-off configuration of release 1.3's top
# ============================================================================

include = ["signoff/fayette_core.limits.toml", "signoff/fayette_core.common.toml"]
design = "build/metal/designs/fayette_core.json"

# Release 1.3: release 1.2's routed top with STATUS.REVISION made from its
# spare cells by wires alone, around the partition of release 1.2. The top
# boxes the partition, so its synthesized netlist is the patched RTL's.
[files]
synth = "build/metal/fayette_core/synth/fayette_core.v"
def = "build/metal/fayette_core/final/13_final.def"
gds = "build/metal/fayette_core/final/fayette_core.gds"

# ============================================================================
# Hardened partition
# ============================================================================
# The partition of release 1.2, with its views and its own whole run
[[macro]]
name = "beacon_group"
lef = "build/eco/beacon_group/views/beacon_group.lef"
gds = "build/eco/beacon_group/final/beacon_group.gds"
lib = { slow = "build/eco/beacon_group/views/beacon_group_slow.lib", typical = "build/eco/beacon_group/views/beacon_group_typical.lib", fast = "build/eco/beacon_group/views/beacon_group_fast.lib" }
report = "build/signoff/beacon_group_eco/report.json"

# ============================================================================
# Frozen layout
# ============================================================================
# A metal-only change: the cells, their places and the base layers as in
# release 1.2, and every layer from Via3 up, fill included
[frozen]
start = "build/eco/fayette_core/final/13_final.def"
keep = ["ports", "placement", "clock_tree", "pins", "pin_order", "outline", "base_layers"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

# ============================================================================
# Targets of the change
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

# Functional power within 1% of release 1.2's 58.462 mW (run 020)
[[goal]]
figure = "power_mw"
min = 57.877
max = 59.047

# ============================================================================
# Generated files
# ============================================================================
# The spares left after the change are committed as the stage writes them
[[rebuilt]]
committed = "eco/spares/fayette_core_metal_left.csv"
built = "build/metal/fayette_core/route/12_1_metal.spares_left.csv"

# Whether each spare flop's leaf clock is gated, as the integration notes give it
[[rebuilt]]
committed = "eco/spares/spare_flop_clocks.csv"
built = "build/metal/compare/spare_flop_clocks.csv"
