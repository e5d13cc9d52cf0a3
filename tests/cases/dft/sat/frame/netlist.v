// ============================================================================
// netlist.v : two-domain scan block for the frame solver
// ============================================================================

module sat_frame (clk_core, clk_host, rst_core_n, rst_host_n, scan_en, test_mode,
                  scan_in, scan_out, host_valid, epoch_strobe, host_ready);
  input clk_core;
  input clk_host;
  input rst_core_n;
  input rst_host_n;
  input scan_en;
  input test_mode;
  input [1:0] scan_in;
  output [1:0] scan_out;
  input host_valid;
  input epoch_strobe;
  output host_ready;

  wire a, a_n, b, c, t1, t2, t3, y, y2, fi, x5, o0, tie_lo, tie_hi;
  wire c3q, c4q, c5q, s0q, h0q, h1q, hd, hr, hr_n, es;
  wire gclk, rst_core, rst_host, spq, sp_or;

  // reset of the core flops: the port in test mode, the synchronizer otherwise
  sg13g2_sdfrbp_1 s0 (.CLK(clk_core), .D(tie_hi), .RESET_B(rst_core_n), .SCD(c5q), .SCE(scan_en), .Q(s0q), .Q_N());
  sg13g2_mux2_1 u_rm (.A0(s0q), .A1(rst_core_n), .S(test_mode), .X(rst_core));
  sg13g2_buf_1 u_rh (.A(rst_host_n), .X(rst_host));

  // chain 0 on clk_core
  sg13g2_sdfrbp_1 c0 (.CLK(clk_core), .D(o0), .RESET_B(rst_core), .SCD(scan_in[0]), .SCE(scan_en), .Q(a), .Q_N());
  sg13g2_sdfrbp_1 c1 (.CLK(clk_core), .D(sp_or), .RESET_B(rst_core), .SCD(a), .SCE(scan_en), .Q(b), .Q_N());
  sg13g2_sdfrbp_1 c2 (.CLK(clk_core), .D(y2), .RESET_B(rst_core), .SCD(b), .SCE(scan_en), .Q(c), .Q_N());
  sg13g2_sdfrbp_1 c3 (.CLK(clk_core), .D(y), .RESET_B(rst_core), .SCD(c), .SCE(scan_en), .Q(c3q), .Q_N());
  sg13g2_sdfrbp_1 c4 (.CLK(clk_core), .D(fi), .RESET_B(rst_core), .SCD(c3q), .SCE(scan_en), .Q(c4q), .Q_N());
  sg13g2_sdfrbp_1 c5 (.CLK(gclk), .D(x5), .RESET_B(rst_core), .SCD(c4q), .SCE(scan_en), .Q(c5q), .Q_N());
  sg13g2_buf_1 u_so0 (.A(s0q), .X(scan_out[0]));

  // chain 1 on clk_host
  sg13g2_sdfrbp_1 h0 (.CLK(clk_host), .D(hd), .RESET_B(rst_host), .SCD(scan_in[1]), .SCE(scan_en), .Q(h0q), .Q_N());
  sg13g2_sdfrbp_1 h1 (.CLK(clk_host), .D(es), .RESET_B(rst_host), .SCD(h0q), .SCE(scan_en), .Q(h1q), .Q_N());
  sg13g2_buf_1 u_so1 (.A(h1q), .X(scan_out[1]));

  // consensus term: t3 = b c is covered by a b + !a c
  sg13g2_inv_1 u_inv (.A(a), .Y(a_n));
  sg13g2_and2_1 u_t1 (.A(a), .B(b), .X(t1));
  sg13g2_and2_1 u_t2 (.A(a_n), .B(c), .X(t2));
  sg13g2_and2_1 u_t3 (.A(b), .B(c), .X(t3));
  sg13g2_or3_1 u_y (.A(t1), .B(t2), .C(t3), .X(y));
  sg13g2_nand2_1 u_y2 (.A(a), .B(b), .Y(y2));

  // functional input and output
  sg13g2_and2_1 u_fi (.A(host_valid), .B(a), .X(fi));
  sg13g2_nand2_1 u_hr (.A(c4q), .B(c5q), .Y(hr_n));
  sg13g2_inv_1 u_hri (.A(hr_n), .Y(hr));
  sg13g2_buf_1 u_hro (.A(hr), .X(host_ready));

  // clock gate of c5
  sg13g2_slgcp_1 u_cg (.CLK(clk_core), .GATE(b), .SCE(scan_en), .GCLK(gclk));
  sg13g2_xor2_1 u_x5 (.A(c3q), .B(c4q), .X(x5));

  // tie and crossing inputs
  sg13g2_tielo u_tl (.L_LO(tie_lo));
  sg13g2_tiehi u_th (.L_HI(tie_hi));
  sg13g2_or2_1 u_o0 (.A(tie_lo), .B(h0q), .X(o0));
  sg13g2_and2_1 u_hd (.A(c5q), .B(h1q), .X(hd));
  sg13g2_xor2_1 u_es (.A(epoch_strobe), .B(h0q), .X(es));

  // spare flop off the chain, its state unknown
  sg13g2_sdfrbp_1 u_spare (.CLK(clk_core), .D(tie_lo), .RESET_B(tie_hi), .SCD(tie_lo), .SCE(tie_lo), .Q(spq), .Q_N());
  sg13g2_or2_1 u_sp (.A(spq), .B(b), .X(sp_or));
endmodule
