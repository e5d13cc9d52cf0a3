# ============================================================================
# unmatched.sdc : a reference pin and a port that the netlist lacks
# ============================================================================

create_clock -name clk_core -period 7.512 [get_ports {clk_core}]
set_propagated_clock [get_clocks {clk_core}]
set_input_delay 3.6 -clock [get_clocks {clk_core}] -reference_pin [get_pins {hw_reg/CLK}] [get_ports {frame_start hw_data}]
set_output_delay 3.6 -clock [get_clocks {clk_core}] -reference_pin [get_pins {hw_reg/CLK}] [get_ports {psum_ready}]
set_output_delay 3.6 -clock [get_clocks {clk_core}] -reference_pin [get_pins {psum_reg_old/CLK}] [get_ports {psum_data psum_valid}]

# The reset is bounded by a path delay alone
set_max_delay 7.512 -ignore_clock_latency -from [get_ports {rst_core_n}]
set_false_path -hold -from [get_ports {rst_core_n}]
