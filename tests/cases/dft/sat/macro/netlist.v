// ============================================================================
// netlist.v : scan block around one macro for the frame solver
// ============================================================================

module sat_macro (clk_core, rst_core_n, scan_en, test_mode, scan_in, scan_out);
  input clk_core;
  input rst_core_n;
  input scan_en;
  input test_mode;
  input [0:0] scan_in;
  output [0:0] scan_out;

  wire [31:4] dout_open;
  wire dout0, dout1, dout2, dout3, d0, d1, d2, d3, x2, x3;
  wire m0q, m1q, m2q, m3q, r0q, r1q, r2q, r3q;
  wire men, men_gated, wen, ren, addr, din, tie_lo, tie_hi, rst_core, gclk;

  sg13g2_buf_1 u_rst (.A(rst_core_n), .X(rst_core));
  sg13g2_tielo u_tl (.L_LO(tie_lo));
  sg13g2_tiehi u_th (.L_HI(tie_hi));

  // port registers
  sg13g2_sdfrbp_1 m0 (.CLK(clk_core), .D(r3q), .RESET_B(rst_core), .SCD(scan_in[0]), .SCE(scan_en), .Q(m0q), .Q_N());
  sg13g2_sdfrbp_1 m1 (.CLK(clk_core), .D(m0q), .RESET_B(rst_core), .SCD(m0q), .SCE(scan_en), .Q(m1q), .Q_N());
  sg13g2_sdfrbp_1 m2 (.CLK(clk_core), .D(m1q), .RESET_B(rst_core), .SCD(m1q), .SCE(scan_en), .Q(m2q), .Q_N());
  sg13g2_sdfrbp_1 m3 (.CLK(clk_core), .D(r0q), .RESET_B(rst_core), .SCD(m2q), .SCE(scan_en), .Q(m3q), .Q_N());

  // memory enable gated with scan_en, other inputs through buffers
  sg13g2_buf_1 u_men (.A(m0q), .X(men));
  sg13g2_nor2b_1 u_meng (.A(scan_en), .B_N(men), .Y(men_gated));
  sg13g2_buf_1 u_wen (.A(m1q), .X(wen));
  sg13g2_buf_1 u_ren (.A(m2q), .X(ren));
  sg13g2_buf_1 u_addr (.A(m3q), .X(addr));
  sg13g2_inv_1 u_din (.A(m3q), .Y(din));

  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (.A_CLK(clk_core), .A_MEN(men_gated), .A_WEN(wen), .A_REN(ren),
    .A_ADDR({addr, addr, addr, addr, addr, addr, addr, addr}),
    .A_DIN({din, din, din, din, din, din, din, din, din, din, din, din, din, din, din, din, din, din, din, din, din, din, din, din, din, din, din, din, din, din, din, din}),
    .A_BM({tie_hi, tie_hi, tie_hi, tie_hi, tie_hi, tie_hi, tie_hi, tie_hi, tie_hi, tie_hi, tie_hi, tie_hi, tie_hi, tie_hi, tie_hi, tie_hi, tie_hi, tie_hi, tie_hi, tie_hi, tie_hi, tie_hi, tie_hi, tie_hi, tie_hi, tie_hi, tie_hi, tie_hi, tie_hi, tie_hi, tie_hi, tie_hi}),
    .A_DLY(tie_hi), .A_BIST_EN(tie_lo), .A_BIST_WEN(tie_lo), .A_BIST_REN(tie_lo), .A_BIST_MEN(tie_lo),
    .A_BIST_CLK(tie_lo),
    .A_BIST_ADDR({tie_lo, tie_lo, tie_lo, tie_lo, tie_lo, tie_lo, tie_lo, tie_lo}),
    .A_BIST_BM({tie_lo, tie_lo, tie_lo, tie_lo, tie_lo, tie_lo, tie_lo, tie_lo, tie_lo, tie_lo, tie_lo, tie_lo, tie_lo, tie_lo, tie_lo, tie_lo, tie_lo, tie_lo, tie_lo, tie_lo, tie_lo, tie_lo, tie_lo, tie_lo, tie_lo, tie_lo, tie_lo, tie_lo, tie_lo, tie_lo, tie_lo, tie_lo}),
    .A_BIST_DIN({tie_lo, tie_lo, tie_lo, tie_lo, tie_lo, tie_lo, tie_lo, tie_lo, tie_lo, tie_lo, tie_lo, tie_lo, tie_lo, tie_lo, tie_lo, tie_lo, tie_lo, tie_lo, tie_lo, tie_lo, tie_lo, tie_lo, tie_lo, tie_lo, tie_lo, tie_lo, tie_lo, tie_lo, tie_lo, tie_lo, tie_lo, tie_lo}),
    .A_DOUT({dout_open[31], dout_open[30], dout_open[29], dout_open[28], dout_open[27], dout_open[26], dout_open[25], dout_open[24], dout_open[23], dout_open[22], dout_open[21], dout_open[20], dout_open[19], dout_open[18], dout_open[17], dout_open[16], dout_open[15], dout_open[14], dout_open[13], dout_open[12], dout_open[11], dout_open[10], dout_open[9], dout_open[8], dout_open[7], dout_open[6], dout_open[5], dout_open[4], dout3, dout2, dout1, dout0}));

  // output registers: r1 behind a clock gate, r2 and r3 through logic
  sg13g2_slgcp_1 u_cg (.CLK(clk_core), .GATE(m1q), .SCE(scan_en), .GCLK(gclk));
  sg13g2_buf_1 u_d0 (.A(dout0), .X(d0));
  sg13g2_buf_1 u_d1 (.A(dout1), .X(d1));
  sg13g2_buf_1 u_d2 (.A(dout2), .X(d2));
  sg13g2_buf_1 u_d3 (.A(dout3), .X(d3));
  sg13g2_and2_1 u_r2 (.A(d2), .B(m2q), .X(x2));
  sg13g2_or2_1 u_r3 (.A(d3), .B(m0q), .X(x3));
  sg13g2_sdfrbp_1 r0 (.CLK(clk_core), .D(d0), .RESET_B(rst_core), .SCD(m3q), .SCE(scan_en), .Q(r0q), .Q_N());
  sg13g2_sdfrbp_1 r1 (.CLK(gclk), .D(d1), .RESET_B(rst_core), .SCD(r0q), .SCE(scan_en), .Q(r1q), .Q_N());
  sg13g2_sdfrbp_1 r2 (.CLK(clk_core), .D(x2), .RESET_B(rst_core), .SCD(r1q), .SCE(scan_en), .Q(r2q), .Q_N());
  sg13g2_sdfrbp_1 r3 (.CLK(clk_core), .D(x3), .RESET_B(rst_core), .SCD(r2q), .SCE(scan_en), .Q(r3q), .Q_N());
  sg13g2_buf_1 u_so (.A(r3q), .X(scan_out[0]));
endmodule
