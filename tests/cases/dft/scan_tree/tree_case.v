// ============================================================================
// tree_case.v : top with scan enable and test mode trees
// ============================================================================

module tree_case (clk_core, clk_host, rst_core_n, scan_en, test_mode, data_in, data_out, host_out);
  input clk_core;
  input clk_host;
  input rst_core_n;
  input scan_en;
  input test_mode;
  input data_in;
  output data_out;
  output host_out;

  wire one;
  wire stage1_q;
  wire stage2_q;
  wire core_reset_n;
  wire in_reset;
  wire enable_q;
  wire gate_enable;
  wire gated_clk;
  wire scan_en_late;
  wire memory_gate_out;
  wire memory_enable;
  wire group_out0;
  wire group_out1;
  wire capture_q;

  // Reset synchronizer and its test-mode bypass
  sg13g2_tiehi tie_high (.L_HI(one));
  sg13g2_sdfrbp_1 sync_stage1 (.CLK(clk_core), .D(one), .SCD(data_in), .SCE(scan_en), .RESET_B(rst_core_n), .Q(stage1_q));
  sg13g2_sdfrbp_1 sync_stage2 (.CLK(clk_core), .D(stage1_q), .SCD(stage1_q), .SCE(scan_en), .RESET_B(rst_core_n), .Q(stage2_q));
  sg13g2_mux2_1 reset_mux (.A0(stage2_q), .A1(rst_core_n), .S(test_mode), .X(core_reset_n));

  // Clock gate held open in reset
  sg13g2_sdfrbp_1 enable_reg (.CLK(clk_core), .D(data_in), .SCD(stage2_q), .SCE(scan_en), .RESET_B(core_reset_n), .Q(enable_q));
  sg13g2_inv_1 reset_inverter (.A(core_reset_n), .Y(in_reset));
  sg13g2_or2_1 enable_or (.A(enable_q), .B(in_reset), .X(gate_enable));
  sg13g2_slgcp_1 clock_gate (.CLK(clk_core), .GATE(gate_enable), .SCE(scan_en), .GCLK(gated_clk));
  sg13g2_dlygate4sd3_1 scan_hold (.A(scan_en), .X(scan_en_late));
  sg13g2_sdfrbp_1 data_reg (.CLK(gated_clk), .D(group_out0), .SCD(enable_q), .SCE(scan_en_late), .RESET_B(core_reset_n), .Q(data_out));
  sg13g2_sdfrbp_1 capture_reg (.CLK(clk_core), .D(group_out1), .SCD(data_out), .SCE(scan_en), .RESET_B(core_reset_n), .Q(capture_q));

  // Memory port enable, off while scan_en is high
  sg13g2_nor2b_1 memory_gate (.A(scan_en), .B_N(enable_q), .Y(memory_gate_out));
  sg13g2_dlygate4sd3_1 memory_hold (.A(memory_gate_out), .X(memory_enable));
  RM_IHPSG13_1P_256x32_c2_bm_bist state_sram (.A_CLK(clk_core), .A_MEN(memory_enable));

  // Host clock register
  sg13g2_sdfrbp_1 host_reg (.CLK(clk_host), .D(data_in), .SCD(data_in), .SCE(scan_en), .RESET_B(one), .Q(host_out));

  tree_group u_group0 (.clk_core(clk_core), .rst_core_n(core_reset_n), .scan_en(scan_en), .test_mode(test_mode), .hw_valid(enable_q), .psum_data(group_out0));
  tree_group u_group1 (.clk_core(clk_core), .rst_core_n(core_reset_n), .scan_en(scan_en), .test_mode(test_mode), .hw_valid(enable_q), .psum_data(group_out1));
endmodule
