# beacon_group: limits of the Fayette-BSG specification for the partition

kind = "block"
kit = "ihp-sg13g2"

# Twice the planned 18,000 cells: synthesis settings alone move the count by half
cells = 36000

[limits]
# 5% on-chip variation plus the 5% aging derate on late cell delays at the slow
# corner. The command holds one derate figure for every corner, side and net
# type, so 10% binds everywhere, the fast corner and early delays included.
derate_percent = 10
# The 3% static drop of the specification, shared as 2% here and 1% at the top
ir_drop_pct = 2.0

[timing]
# Data nets. Clock nets are held to 0.4 ns by the SDC (set_max_transition -clock_path).
max_slew_ns = 0.75

# Scan shift and scan capture: every clock port runs at the 25 MHz test rate
[[timing.clock]]
name = "*"
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Core clock, 133.12 MHz, setup uncertainty 3% of the period, hold 50 ps
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 7.512
uncertainty_ns = [0.05, 0.2254]

# At-speed capture of transition patterns: the functional period and uncertainty.
# Optional, because only the configurations with an atspeed mode have one.
[[timing.clock]]
name = "clk_core"
modes = ["atspeed"]
period_ns = 7.512
uncertainty_ns = [0.05, 0.2254]
optional = true

[decks]
# Metal fill is part of the block's GDS, and the kit's density rules hold after fill
density = true

[routing]
# Signals on Metal1 to Metal5; the partition's supply ends on TopMetal1
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Outline from RTL freeze: the core holds the macros and the synthesized cells at
# 52% utilization, and the die adds its margins
[[goal]]
figure = "die_area_um2"
max = 1080000
