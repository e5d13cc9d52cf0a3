// ============================================================================
// beacon_group_shift_power_tb.sv : shift activity of the routed partition
// ============================================================================

`timescale 1ns/1ps

module beacon_group_shift_power_tb;

    localparam real SHIFT_PERIOD = 40.0;

    logic         clk_core = 1'b0;
    logic         rst_core_n = 1'b0;
    logic         frame_start = 1'b0;
    logic         frame_swap = 1'b0;
    logic         hw_valid = 1'b0;
    logic [2:0]   hw_target = '0;
    logic [7:0]   hw_addr = '0;
    logic [63:0]  hw_data = '0;
    logic         psum_valid;
    logic [159:0] psum_data;
    logic         scan_en = 1'b1;
    logic         test_mode = 1'b1;
    logic [3:0]   scan_in;
    logic [3:0]   scan_out;
    logic         start = 1'b0;

    always #(SHIFT_PERIOD / 2) clk_core = !clk_core;

    beacon_group u_dut (.*);

    scan_shift_source #(
        .PORTS  (4),
        .PERIOD (SHIFT_PERIOD)
    ) u_source (
        .shift_clock (clk_core),
        .start       (start),
        .scan_in     (scan_in)
    );

    // Reset for four shift cycles, then shift
    initial begin
        repeat (4) @(negedge clk_core);
        rst_core_n = 1'b1;
        repeat (2) @(negedge clk_core);
        start = 1'b1;
    end

endmodule
