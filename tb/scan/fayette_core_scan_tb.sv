// ============================================================================
// fayette_core_scan_tb.sv : scan shift testbench of the placed top
// ============================================================================

`timescale 1ns/1ps

module fayette_core_scan_tb;

    localparam real SHIFT_PERIOD = 40.0;

    // Every clock port shifts at 25 MHz, in phase
    logic clk_core = 1'b0;
    logic clk_host = 1'b0;
    logic clk_apb = 1'b0;

    always #(SHIFT_PERIOD / 2) begin
        clk_core = !clk_core;
        clk_host = !clk_host;
        clk_apb = !clk_apb;
    end

    logic        rst_n = 1'b0;
    logic        start = 1'b0;
    logic [21:0] scan_in;
    logic [21:0] scan_out;

    logic        host_ready;
    logic [31:0] apb_prdata;
    logic        apb_pready;
    logic        apb_pslverr;
    logic [15:0] dac_i [4];
    logic [15:0] dac_q [4];
    logic        dac_frame [4];

    fayette_core u_dut (
        .clk_core     (clk_core),
        .rst_core_n   (rst_n),
        .epoch_strobe (1'b0),
        .clk_host     (clk_host),
        .rst_host_n   (rst_n),
        .host_valid   (1'b0),
        .host_data    (32'd0),
        .host_ready   (host_ready),
        .clk_apb      (clk_apb),
        .rst_apb_n    (rst_n),
        .apb_psel     (1'b0),
        .apb_penable  (1'b0),
        .apb_pwrite   (1'b0),
        .apb_paddr    (12'd0),
        .apb_pwdata   (32'd0),
        .apb_prdata   (apb_prdata),
        .apb_pready   (apb_pready),
        .apb_pslverr  (apb_pslverr),
        .dac0_i       (dac_i[0]),
        .dac0_q       (dac_q[0]),
        .dac0_frame   (dac_frame[0]),
        .dac1_i       (dac_i[1]),
        .dac1_q       (dac_q[1]),
        .dac1_frame   (dac_frame[1]),
        .dac2_i       (dac_i[2]),
        .dac2_q       (dac_q[2]),
        .dac2_frame   (dac_frame[2]),
        .dac3_i       (dac_i[3]),
        .dac3_q       (dac_q[3]),
        .dac3_frame   (dac_frame[3]),
        .scan_en      (1'b1),
        .test_mode    (1'b1),
        .scan_in      (scan_in),
        .scan_out     (scan_out)
    );

    scan_shift_checker #(
        .PORTS (22)
    ) u_checker (
        .shift_clock (clk_core),
        .start       (start),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    // Every reset for four shift cycles, then shift
    initial begin
        repeat (4) @(negedge clk_core);
        rst_n = 1'b1;
        repeat (2) @(negedge clk_core);
        start = 1'b1;
    end

endmodule
