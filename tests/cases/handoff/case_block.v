// ============================================================================
// case_block.v : netlist of the hand-off constraint check cases
// ============================================================================

module case_block (clk_core, rst_core_n, frame_start, hw_data, spare_in, psum_data, psum_valid);
  input clk_core;
  input rst_core_n;
  input frame_start;
  input hw_data;
  input spare_in;
  output psum_data;
  output psum_valid;

  wire hw_q;
  wire sum_d;

  sg13g2_dfrbpq_1 hw_reg (.CLK(clk_core), .D(hw_data), .RESET_B(rst_core_n), .Q(hw_q));
  sg13g2_xor2_1 sum_gate (.A(hw_q), .B(frame_start), .X(sum_d));
  sg13g2_dfrbpq_1 psum_reg (.CLK(clk_core), .D(sum_d), .RESET_B(rst_core_n), .Q(psum_data));
  sg13g2_buf_1 valid_buffer (.A(hw_q), .X(psum_valid));
endmodule
