// ============================================================================
// fayette_core_shift_power_tb.sv : shift activity of the routed top
// ============================================================================

`timescale 1ns/1ps

module fayette_core_shift_power_tb;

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

    // Functional inputs are held, as a tester holds them while shifting
    logic        rst_core_n = 1'b0;
    logic        rst_host_n = 1'b0;
    logic        rst_apb_n = 1'b0;
    logic        epoch_strobe = 1'b0;
    logic        host_valid = 1'b0;
    logic [31:0] host_data = '0;
    logic        host_ready;
    logic        apb_psel = 1'b0;
    logic        apb_penable = 1'b0;
    logic        apb_pwrite = 1'b0;
    logic [11:0] apb_paddr = '0;
    logic [31:0] apb_pwdata = '0;
    logic [31:0] apb_prdata;
    logic        apb_pready;
    logic        apb_pslverr;
    logic [15:0] dac0_i, dac1_i, dac2_i, dac3_i;
    logic [15:0] dac0_q, dac1_q, dac2_q, dac3_q;
    logic        dac0_frame, dac1_frame, dac2_frame, dac3_frame;
    logic        scan_en = 1'b1;
    logic        test_mode = 1'b1;
    logic [21:0] scan_in;
    logic [21:0] scan_out;
    logic        start = 1'b0;

    fayette_core u_dut (.*);

    scan_shift_source #(
        .PORTS  (22),
        .PERIOD (SHIFT_PERIOD)
    ) u_source (
        .shift_clock (clk_core),
        .start       (start),
        .scan_in     (scan_in)
    );

    // Every reset for four shift cycles, then shift
    initial begin
        repeat (4) @(negedge clk_core);
        rst_core_n = 1'b1;
        rst_host_n = 1'b1;
        rst_apb_n = 1'b1;
        repeat (2) @(negedge clk_core);
        start = 1'b1;
    end

endmodule
