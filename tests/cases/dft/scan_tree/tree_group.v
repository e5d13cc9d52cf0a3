// ============================================================================
// tree_group.v : partition with one scan register
// ============================================================================

module tree_group (clk_core, rst_core_n, scan_en, test_mode, hw_valid, psum_data);
  input clk_core;
  input rst_core_n;
  input scan_en;
  input test_mode;
  input hw_valid;
  output psum_data;

  // test_mode loads only the diode at its pin, as in the routed partition
  sg13g2_antennanp input_diode (.A(test_mode));
  sg13g2_sdfrbp_1 hw_reg (.CLK(clk_core), .D(hw_valid), .SCD(hw_valid), .SCE(scan_en), .RESET_B(rst_core_n), .Q(psum_data));
endmodule
