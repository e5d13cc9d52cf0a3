// ============================================================================
// small_core.v : four-flop scan case of the stuck-at generator
// ============================================================================
// One chain of four scan flops. The flop f3 takes y = a.b + !a.c + b.c,
// whose b.c term (u_vote.u_term_bc) is redundant. The flop f0 takes a gate
// with a tied input, f1 sees the functional input in_a, f2 sits behind a
// clock gate enabled by f1, and the spare gate spare_nand2_0 has tied
// inputs and an open output.

module small_core (clk_core, rst_core_n, scan_en, test_mode, in_a, out_y, scan_in, scan_out);
  input clk_core;
  input rst_core_n;
  input scan_en;
  input test_mode;
  input in_a;
  output out_y;
  input [0:0] scan_in;
  output [0:0] scan_out;

  wire clk_leaf, clk_gated, reset_leaf, enable_leaf;
  wire q0, q1, q2, q3, scan_last;
  wire d0, d1, d2, y;
  wire a_n, term_ab, term_ac, term_bc;
  wire tie_low, tie_high, spare_out, gate_enable;

  // Clock, reset and scan enable trees
  sg13g2_buf_1 clkbuf_leaf_0 (.A(clk_core), .X(clk_leaf));
  sg13g2_slgcp_1 \u_front.u_clock_gate  (.CLK(clk_leaf), .GATE(gate_enable), .SCE(enable_leaf), .GCLK(clk_gated));
  sg13g2_buf_1 \u_reset.u_buffer  (.A(rst_core_n), .X(reset_leaf));
  sg13g2_buf_1 \u_scan.u_enable_buffer  (.A(scan_en), .X(enable_leaf));

  // Chain 0: f0, f1, f2, f3
  sg13g2_sdfrbp_1 \u_front.f0  (.CLK(clk_leaf), .D(d0), .RESET_B(reset_leaf), .SCD(scan_in[0]), .SCE(enable_leaf), .Q(q0));
  sg13g2_sdfrbp_1 \u_front.f1  (.CLK(clk_leaf), .D(d1), .RESET_B(reset_leaf), .SCD(q0), .SCE(enable_leaf), .Q(q1));
  sg13g2_sdfrbp_1 \u_front.f2  (.CLK(clk_gated), .D(d2), .RESET_B(reset_leaf), .SCD(q1), .SCE(enable_leaf), .Q(q2));
  sg13g2_sdfrbp_1 \u_vote.f3  (.CLK(clk_leaf), .D(y), .RESET_B(reset_leaf), .SCD(q2), .SCE(enable_leaf), .Q(q3));
  sg13g2_buf_1 \u_scan.u_out_buffer  (.A(q3), .X(scan_last));
  sg13g2_buf_1 \u_scan.u_port_buffer  (.A(scan_last), .X(scan_out[0]));

  // Consensus: y = a.b + !a.c + b.c with a = q0, b = q1, c = q2
  sg13g2_inv_1 \u_vote.u_invert_a  (.A(q0), .Y(a_n));
  sg13g2_nand2_1 \u_vote.u_term_ab  (.A(q0), .B(q1), .Y(term_ab));
  sg13g2_nand2_1 \u_vote.u_term_ac  (.A(a_n), .B(q2), .Y(term_ac));
  sg13g2_nand2_1 \u_vote.u_term_bc  (.A(q1), .B(q2), .Y(term_bc));
  sg13g2_nand3_1 \u_vote.u_sum  (.A(term_ab), .B(term_ac), .C(term_bc), .Y(y));
  sg13g2_buf_1 \u_front.u_gate_buffer  (.A(q1), .X(gate_enable));

  // Tied input, functional input and output
  sg13g2_tielo \u_front.u_tie_low  (.L_LO(tie_low));
  sg13g2_nor2_1 \u_front.u_next0  (.A(q3), .B(tie_low), .Y(d0));
  sg13g2_and2_1 \u_front.u_next1  (.A(in_a), .B(q2), .X(d1));
  sg13g2_xor2_1 \u_front.u_next2  (.A(q0), .B(q3), .X(d2));
  sg13g2_buf_1 \u_vote.u_output  (.A(q3), .X(out_y));

  // Spare gate
  sg13g2_tiehi spare_nand2_0_tiehi (.L_HI(tie_high));
  sg13g2_nand2_1 spare_nand2_0 (.A(tie_high), .B(tie_high), .Y(spare_out));
  sg13g2_fill_1 filler_0 ();
endmodule
