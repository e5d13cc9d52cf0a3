# ============================================================================
# core_case_fast_clock.sdc : flat case at a period that no path meets
# ============================================================================

create_clock -name clk_core -period 0.300 [get_ports clk_core]
set_clock_uncertainty -setup 0.2254 [get_clocks clk_core]
set_clock_uncertainty -hold  0.0500 [get_clocks clk_core]

set_input_delay  -clock clk_core 0.1 [get_ports in_data]
set_output_delay -clock clk_core 0.1 [get_ports {out0 out1}]
set_false_path -from [get_ports rst_core_n]
