# ============================================================================
# fayette_core.func.sdc : top-level constraints, functional mode
# ============================================================================

# ============================================================================
# Clocks
# ============================================================================
create_clock -name clk_core -period  7.512 [get_ports clk_core]
create_clock -name clk_host -period 10.000 [get_ports clk_host]
create_clock -name clk_apb  -period 20.000 [get_ports clk_apb]

# Setup 3% of each period
set_clock_uncertainty -setup 0.2254 [get_clocks clk_core]
set_clock_uncertainty -setup 0.3000 [get_clocks clk_host]
set_clock_uncertainty -setup 0.6000 [get_clocks clk_apb]
set_clock_uncertainty -hold  0.0500 [all_clocks]

# ============================================================================
# Mode
# ============================================================================
# Scan shift is off in functional mode
set_case_analysis 0 [get_ports scan_en]
# Functional mode releases every reset through its synchronizer
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] common.sdc]

# ============================================================================
# Port budgets
# ============================================================================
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

# clk_core: epoch strobe, west edge
set_input_delay  {*}$core_clock -max 3.0 [get_ports epoch_strobe]
set_input_delay  {*}$core_clock -min [expr {-$::input_hold_margin}] [get_ports epoch_strobe]

# clk_core: output channels, east edge
set_output_delay {*}$core_clock -max 3.4 [get_ports dac*]
set_output_delay {*}$core_clock -min 0.0 [get_ports dac*]

# clk_host: host stream, west edge
set_input_delay  {*}$host_clock -max 4.5 [get_ports {host_valid host_data[*]}]
set_input_delay  {*}$host_clock -min [expr {-$::input_hold_margin}] [get_ports {host_valid host_data[*]}]
set_output_delay {*}$host_clock -max 4.5 [get_ports host_ready]
set_output_delay {*}$host_clock -min 0.0 [get_ports host_ready]

# clk_apb: APB slave, west edge
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay  {*}$apb_clock -max 8.0 $apb_inputs
set_input_delay  {*}$apb_clock -min [expr {-$::input_hold_margin}] $apb_inputs
set_output_delay {*}$apb_clock -max 8.0 $apb_outputs
set_output_delay {*}$apb_clock -min 0.0 $apb_outputs

# Scan ports, each on the clock of its chain
source [file join [file dirname [info script]] fayette_core.scan.sdc]
set_input_delay  {*}$core_clock -max 3.0 [concat [get_ports {scan_en test_mode}] $core_scan_in]
set_input_delay  {*}$core_clock -min 0.0 [concat [get_ports {scan_en test_mode}] $core_scan_in]
set_output_delay {*}$core_clock -max 3.0 $core_scan_out
set_output_delay {*}$core_clock -min 0.0 $core_scan_out
set_input_delay  {*}$host_clock -max 3.0 $host_scan_in
set_input_delay  {*}$host_clock -min 0.0 $host_scan_in
set_output_delay {*}$host_clock -max 3.0 $host_scan_out
set_output_delay {*}$host_clock -min 0.0 $host_scan_out
set_input_delay  {*}$apb_clock  -max 3.0 $apb_scan_in
set_input_delay  {*}$apb_clock  -min 0.0 $apb_scan_in
set_output_delay {*}$apb_clock  -max 3.0 $apb_scan_out
set_output_delay {*}$apb_clock  -min 0.0 $apb_scan_out

# ============================================================================
# Exceptions
# ============================================================================
source [file join [file dirname [info script]] fayette_core.crossings.sdc]

# ============================================================================
# Reset ports
# ============================================================================
set reset_ports [get_ports {rst_core_n rst_host_n rst_apb_n}]

# Reset ports are asserted asynchronously and pass the synchronizers within
# one core period
set_max_delay 7.512 -ignore_clock_latency -from $reset_ports
# An asynchronous reset port has no hold relation to any clock
set_false_path -hold -from $reset_ports
