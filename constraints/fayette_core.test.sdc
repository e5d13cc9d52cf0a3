# ============================================================================
# fayette_core.test.sdc : top-level clocks and ports in test modes
# ============================================================================

# ============================================================================
# Clocks
# ============================================================================
# Every clock port runs at the 25 MHz test rate, and the clocks stay
# asynchronous
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_host -period 40.0 [get_ports clk_host]
create_clock -name clk_apb  -period 40.0 [get_ports clk_apb]

# Setup 3% of the period
set_clock_uncertainty -setup 1.20 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

source [file join [file dirname [info script]] common.sdc]

# ============================================================================
# Port budgets
# ============================================================================
# 30% of the test period at every port
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set host_clock [at_mean_arrival clk_host]
set apb_clock  [at_mean_arrival clk_apb]

# Layout repairs hold at the data inputs to a margin beyond the budget, which
# it sets as input_hold_margin, because the tree reaches the west-edge input
# registers after the mean arrival. Sign-off reads the budget itself.
if {![info exists ::input_hold_margin]} {
    set ::input_hold_margin 0.0
}
source [file join [file dirname [info script]] fayette_core.scan.sdc]

# clk_core: epoch strobe, output channels, test controls and scan chains
set core_inputs  [concat [get_ports {epoch_strobe scan_en test_mode}] $core_scan_in]
set core_outputs [concat [get_ports dac*] $core_scan_out]
set_input_delay  {*}$core_clock -max 12.0 $core_inputs
set_input_delay  {*}$core_clock -min  0.0 $core_inputs
set_input_delay  {*}$core_clock -min [expr {-$::input_hold_margin}] [get_ports epoch_strobe]
set_output_delay {*}$core_clock -max 12.0 $core_outputs
set_output_delay {*}$core_clock -min  0.0 $core_outputs

# clk_host: host stream and its scan chain
set host_inputs  [concat [get_ports {host_valid host_data[*]}] $host_scan_in]
set host_outputs [concat [get_ports host_ready] $host_scan_out]
set_input_delay  {*}$host_clock -max 12.0 $host_inputs
set_input_delay  {*}$host_clock -min  0.0 $host_inputs
set_input_delay  {*}$host_clock -min [expr {-$::input_hold_margin}] [get_ports {host_valid host_data[*]}]
set_output_delay {*}$host_clock -max 12.0 $host_outputs
set_output_delay {*}$host_clock -min  0.0 $host_outputs

# clk_apb: APB slave and its scan chain
set apb_inputs  [concat [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}] $apb_scan_in]
set apb_outputs [concat [get_ports {apb_prdata[*] apb_pready apb_pslverr}] $apb_scan_out]
set_input_delay  {*}$apb_clock -max 12.0 $apb_inputs
set_input_delay  {*}$apb_clock -min  0.0 $apb_inputs
set_input_delay  {*}$apb_clock -min [expr {-$::input_hold_margin}] [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_output_delay {*}$apb_clock -max 12.0 $apb_outputs
set_output_delay {*}$apb_clock -min  0.0 $apb_outputs

# Reset ports: the tester drives each one on the clock of the domain that it
# resets, and test mode passes it straight to the registers, so recovery and
# removal are timed there
set_input_delay  {*}$core_clock -max 12.0 [get_ports rst_core_n]
set_input_delay  {*}$core_clock -min  0.0 [get_ports rst_core_n]
set_input_delay  {*}$host_clock -max 12.0 [get_ports rst_host_n]
set_input_delay  {*}$host_clock -min  0.0 [get_ports rst_host_n]
set_input_delay  {*}$apb_clock  -max 12.0 [get_ports rst_apb_n]
set_input_delay  {*}$apb_clock  -min  0.0 [get_ports rst_apb_n]

# ============================================================================
# Exceptions
# ============================================================================
source [file join [file dirname [info script]] fayette_core.crossings.sdc]
