# ============================================================================
# core_case_capture.sdc : flat case in capture, reset port on the tester
# ============================================================================

create_clock -name clk_core -period 40.0 [get_ports clk_core]
set_clock_uncertainty -setup 1.20 [get_clocks clk_core]
set_clock_uncertainty -hold  0.05 [get_clocks clk_core]

set_input_delay  -clock clk_core 1.0 [get_ports in_data]
set_output_delay -clock clk_core 1.0 [get_ports {out0 out1}]

# Reset port driven on the core clock
set_input_delay -clock clk_core -max 12.0 [get_ports rst_core_n]
set_input_delay -clock clk_core -min  1.0 [get_ports rst_core_n]
