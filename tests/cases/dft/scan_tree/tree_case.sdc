# ============================================================================
# tree_case.sdc : test-mode clocks and ports of the tree case
# ============================================================================

# ============================================================================
# Clocks
# ============================================================================
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_host -period 40.0 [get_ports clk_host]
set_clock_uncertainty -setup 1.20 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

set_timing_derate -early -cell_delay 0.90
set_timing_derate -late  -cell_delay 1.10
set_timing_derate -early -net_delay  0.90
set_timing_derate -late  -net_delay  1.10

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.05 [all_outputs]

# ============================================================================
# Port budgets
# ============================================================================
set_input_delay  -clock clk_core -max 12.0 [get_ports {data_in rst_core_n}]
set_input_delay  -clock clk_core -min  0.0 [get_ports {data_in rst_core_n}]
set_output_delay -clock clk_core -max 12.0 [get_ports data_out]
set_output_delay -clock clk_core -min  0.0 [get_ports data_out]
set_output_delay -clock clk_host -max 12.0 [get_ports host_out]
set_output_delay -clock clk_host -min  0.0 [get_ports host_out]

# No hold relation exists between asynchronous clocks
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_host]
set_false_path -hold -from [get_clocks clk_host] -to [get_clocks clk_core]
