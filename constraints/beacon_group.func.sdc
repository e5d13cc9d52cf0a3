# ============================================================================
# beacon_group.func.sdc : partition constraints, functional mode
# ============================================================================

# ============================================================================
# Clock
# ============================================================================
create_clock -name clk_core -period 7.512 [get_ports clk_core]

# Setup 3% of the period
set_clock_uncertainty -setup 0.2254 [get_clocks clk_core]
set_clock_uncertainty -hold  0.0500 [get_clocks clk_core]

# ============================================================================
# Mode
# ============================================================================
# Scan shift is off in functional mode
set_case_analysis 0 [get_ports scan_en]
# Functional mode keeps the reset bypass off
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] common.sdc]

# ============================================================================
# Port budgets
# ============================================================================
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]

# West edge inputs, including the reset that the top has synchronized
set_input_delay  {*}$core_clock -max 3.6 [all_inputs -no_clocks]
set_input_delay  {*}$core_clock -min 0.0 [all_inputs -no_clocks]

# Layout repairs hold at the data inputs to a margin beyond the budget, which
# it sets as input_hold_margin, because the tree reaches the west-edge input
# registers after the mean arrival. Sign-off reads the budget itself.
if {![info exists ::input_hold_margin]} {
    set ::input_hold_margin 0.0
}
set_input_delay  {*}$core_clock -min [expr {-$::input_hold_margin}] [get_ports {hw_* frame_*}]

# East edge outputs
set_output_delay {*}$core_clock -max 3.6 [all_outputs]
set_output_delay {*}$core_clock -min 0.0 [all_outputs]
