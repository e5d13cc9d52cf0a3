# fayette_core: limits of the Fayette-BSG specification for the top level

kind = "block"
kit = "ihp-sg13g2"

# Twice the planned 13,000 cells of the top's own logic
cells = 26000

[limits]
# 5% on-chip variation plus the 5% aging derate on late cell delays at the slow
# corner. The command holds one derate figure for every corner, side and net
# type, so 10% binds everywhere, the fast corner and early delays included.
derate_percent = 10
# The 3% static drop of the specification, shared as 1% here and 2% in each partition
ir_drop_pct = 1.0

[timing]
# Data nets. Clock nets are held to 0.4 ns by the SDC (set_max_transition -clock_path).
max_slew_ns = 0.75
# Crossings and asynchronous inputs settle within one core clock period
max_delay_ns = 7.512

# Scan shift and scan capture: every clock port runs at the 25 MHz test rate
[[timing.clock]]
name = "*"
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Functional clocks, mutually asynchronous; setup uncertainty 3% of each period, hold 50 ps
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 7.512
uncertainty_ns = [0.05, 0.2254]

[[timing.clock]]
name = "clk_host"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = "clk_apb"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.60]

# At-speed capture of transition patterns: each clock at its functional period
# and uncertainty. Optional, because only the configurations with an atspeed
# mode have one.
[[timing.clock]]
name = "clk_core"
modes = ["atspeed"]
period_ns = 7.512
uncertainty_ns = [0.05, 0.2254]
optional = true

[[timing.clock]]
name = "clk_host"
modes = ["atspeed"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]
optional = true

[[timing.clock]]
name = "clk_apb"
modes = ["atspeed"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.60]
optional = true

# Scan shift and scan capture: every port at 30% of the 40 ns test period
[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]

# Epoch strobe, west edge
[[timing.port]]
name = "epoch_strobe"
modes = ["func"]
input_ns = [0.0, 3.0]

# Host stream, west edge
[[timing.port]]
name = "host_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# APB, west edge; the outputs take the input budget, for which no other figure is given
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

# Output channels, east edge
[[timing.port]]
name = "dac*"
modes = ["func"]
output_ns = [0.0, 3.4]

# Scan ports in functional mode
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# At-speed capture: the neighbouring blocks' registers move at the launch pulse,
# so every functional and scan port keeps its functional budget
[[timing.port]]
name = "epoch_strobe"
modes = ["atspeed"]
input_ns = [0.0, 3.0]
optional = true

[[timing.port]]
name = "host_*"
modes = ["atspeed"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
optional = true

[[timing.port]]
name = "apb_*"
modes = ["atspeed"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
optional = true

[[timing.port]]
name = "dac*"
modes = ["atspeed"]
output_ns = [0.0, 3.4]
optional = true

[[timing.port]]
name = "scan_*"
modes = ["atspeed"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
optional = true

# Neighbouring blocks drive every input, clocks included, and load every output
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 50

[decks]
# Metal fill is part of the block's GDS, and the kit's density rules hold after fill
density = true

[routing]
# Signals on Metal1 to Metal5; the top's supply ends on TopMetal2
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# Sustained run of the testbench: 512 paths at 512 kS/s on every channel
[[goal]]
figure = "bench_frame_cycles"
max = 260

[[goal]]
figure = "sample_rate_ksps"
value = "133120 / bench_frame_cycles"
min = 512

[[goal]]
figure = "bench_active_paths"
min = 512

# Epoch to output: at most 290 core cycles, the same for every epoch
[[goal]]
figure = "bench_epoch_latency_cycles"
max = 290

[[goal]]
figure = "bench_epoch_latency_spread_cycles"
max = 0

# Outline from RTL freeze: four partitions at 52%, their channels, and the two
# strips sized from their cells and widened until global routing has no overflow
[[goal]]
figure = "die_area_um2"
max = 5900000
