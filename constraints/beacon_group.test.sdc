# ============================================================================
# beacon_group.test.sdc : partition clock and ports in test modes
# ============================================================================

# ============================================================================
# Clock
# ============================================================================
create_clock -name clk_core -period 40.0 [get_ports clk_core]

# Setup 3% of the period
set_clock_uncertainty -setup 1.20 [get_clocks clk_core]
set_clock_uncertainty -hold  0.05 [get_clocks clk_core]

source [file join [file dirname [info script]] common.sdc]

# ============================================================================
# Port budgets
# ============================================================================
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]

# 30% of the test period at every port, as at the top. The reset that the
# top passes straight from its port is one of them, timed with recovery and
# removal on the test clock.
set_input_delay  {*}$core_clock -max 12.0 [all_inputs -no_clocks]
set_input_delay  {*}$core_clock -min  0.0 [all_inputs -no_clocks]

# Layout repairs hold at the data inputs to a margin beyond the budget, which
# it sets as input_hold_margin, because the tree reaches the west-edge input
# registers after the mean arrival. Sign-off reads the budget itself.
if {![info exists ::input_hold_margin]} {
    set ::input_hold_margin 0.0
}
set_input_delay  {*}$core_clock -min [expr {-$::input_hold_margin}] [get_ports {hw_* frame_*}]
set_output_delay {*}$core_clock -max 12.0 [all_outputs]
set_output_delay {*}$core_clock -min  0.0 [all_outputs]
