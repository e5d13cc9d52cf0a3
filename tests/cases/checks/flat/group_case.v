// ============================================================================
// group_case.v : partition netlist of two registers and a memory
// ============================================================================

module group_case (clk_core, rst_core_n, hw_valid, psum_data);
  input clk_core;
  input rst_core_n;
  input hw_valid;
  output psum_data;

  wire hw_q;
  wire sum_d;

  sg13g2_dfrbpq_1 hw_reg (.CLK(clk_core), .D(hw_valid), .RESET_B(rst_core_n), .Q(hw_q));
  sg13g2_buf_1 sum_buffer (.A(hw_q), .X(sum_d));
  sg13g2_dfrbpq_1 psum_reg (.CLK(clk_core), .D(sum_d), .RESET_B(rst_core_n), .Q(psum_data));
  RM_IHPSG13_1P_256x32_c2_bm_bist state_sram (.A_CLK(clk_core));
endmodule
