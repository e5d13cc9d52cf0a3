# ============================================================================
# beacon_group.shift.sdc : partition constraints, scan shift mode
# ============================================================================

# ============================================================================
# Clock
# ============================================================================
create_clock -name clk_core -period 40.0 [get_ports clk_core]

# Setup 3% of the period
set_clock_uncertainty -setup 1.20 [get_clocks clk_core]
set_clock_uncertainty -hold  0.05 [get_clocks clk_core]

# ============================================================================
# Mode
# ============================================================================
# Scan shift is on
set_case_analysis 1 [get_ports scan_en]
# Test mode passes the reset port straight to the registers
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] common.sdc]

# ============================================================================
# Port budgets
# ============================================================================
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]

# 30% of the shift period at every port, as at the top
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
