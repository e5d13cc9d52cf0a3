// ============================================================================
// core_case.v : top netlist with two partition instances
// ============================================================================

module core_case (clk_core, rst_core_n, in_data, out0, out1);
  input clk_core;
  input rst_core_n;
  input in_data;
  output out0;
  output out1;

  wire to_group;
  wire sum0;
  wire sum1;

  sg13g2_dfrbpq_1 launch_reg (.CLK(clk_core), .D(in_data), .RESET_B(rst_core_n), .Q(to_group));
  group_case u_group0 (.clk_core(clk_core), .rst_core_n(rst_core_n), .hw_valid(to_group), .psum_data(sum0));
  group_case u_group1 (.clk_core(clk_core), .rst_core_n(rst_core_n), .hw_valid(to_group), .psum_data(sum1));
  sg13g2_dfrbpq_1 capture0_reg (.CLK(clk_core), .D(sum0), .RESET_B(rst_core_n), .Q(out0));
  sg13g2_dfrbpq_1 capture1_reg (.CLK(clk_core), .D(sum1), .RESET_B(rst_core_n), .Q(out1));
endmodule
