# ============================================================================
# fayette_core.crossings.sdc : clock crossing exceptions
# ============================================================================

# ============================================================================
# Crossings
# ============================================================================
# Every path between clk_core, clk_host and clk_apb ends at a synchronizer or
# at data that a synchronized flag qualifies. Each one is bounded to a core
# period instead of being cut, so that Gray pointer bits and held handshake
# data settle before the fastest clock samples them. The bounds start at the
# registers: a tester port that reaches another domain's synchronizer in the
# test modes is timed at the test period from its own budget instead.

# Asynchronous crossings out of clk_core, bounded to one core period
set_max_delay 7.512 -ignore_clock_latency -from [all_registers -clock clk_core] -to [get_clocks {clk_host clk_apb}]
# Asynchronous crossings out of clk_host, bounded to one core period
set_max_delay 7.512 -ignore_clock_latency -from [all_registers -clock clk_host] -to [get_clocks {clk_core clk_apb}]
# Asynchronous crossings out of clk_apb, bounded to one core period
set_max_delay 7.512 -ignore_clock_latency -from [all_registers -clock clk_apb] -to [get_clocks {clk_core clk_host}]

# No hold relation exists between asynchronous clocks
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks {clk_host clk_apb}]
# No hold relation exists between asynchronous clocks
set_false_path -hold -from [get_clocks clk_host] -to [get_clocks {clk_core clk_apb}]
# No hold relation exists between asynchronous clocks
set_false_path -hold -from [get_clocks clk_apb] -to [get_clocks {clk_core clk_host}]
