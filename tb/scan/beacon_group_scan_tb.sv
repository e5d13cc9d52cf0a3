// ============================================================================
// beacon_group_scan_tb.sv : scan shift testbench of the placed partition
// ============================================================================

`timescale 1ns/1ps

module beacon_group_scan_tb;

    localparam real SHIFT_PERIOD = 40.0;

    logic         clk_core = 1'b0;
    logic         rst_core_n = 1'b0;
    logic         start = 1'b0;
    logic [3:0]   scan_in;
    logic [3:0]   scan_out;
    logic         psum_valid;
    logic [159:0] psum_data;

    always #(SHIFT_PERIOD / 2) clk_core = !clk_core;

    beacon_group u_dut (
        .clk_core    (clk_core),
        .rst_core_n  (rst_core_n),
        .frame_start (1'b0),
        .frame_swap  (1'b0),
        .hw_valid    (1'b0),
        .hw_target   (3'd0),
        .hw_addr     (8'd0),
        .hw_data     (64'd0),
        .psum_valid  (psum_valid),
        .psum_data   (psum_data),
        .scan_en     (1'b1),
        .test_mode   (1'b1),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    scan_shift_checker #(
        .PORTS (4)
    ) u_checker (
        .shift_clock (clk_core),
        .start       (start),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    // Reset for four shift cycles, then shift
    initial begin
        repeat (4) @(negedge clk_core);
        rst_core_n = 1'b1;
        repeat (2) @(negedge clk_core);
        start = 1'b1;
    end

endmodule
