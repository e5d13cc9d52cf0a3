// ============================================================================
// crossbar_output.sv : channel saturation and DAC output registers
// ============================================================================

module crossbar_output (
    input  logic             clk_core,
    input  logic             rst_core_n,
    input  logic             scan_en,
    input  logic             term_i,
    input  logic             term_q,
    input  logic [3:0][30:0] sum,
    output logic [3:0][15:0] dac_i,
    output logic [3:0][15:0] dac_q,
    output logic [3:0]       dac_frame
);

    logic             sum_i;
    logic             sum_q;
    logic [3:0][15:0] clamped;
    logic [3:0][15:0] hold_i;
    logic             hold_clk;
    logic             dac_clk;

    // The last slice's running sums follow its term marks by one cycle
    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            sum_i <= 1'b0;
            sum_q <= 1'b0;
        end else begin
            sum_i <= term_i;
            sum_q <= term_q;
        end
    end

    // Shift and clamp
    // The sums already hold the rounding constant 2^6, so the output is bits
    // 22:7 unless bits 30:22 disagree.
    for (genvar channel = 0; channel < 4; channel++) begin : g_clamp
        logic [8:0] top_bits;

        assign top_bits = sum[channel][30:22];

        always_comb begin
            if (top_bits == 9'b000000000 || top_bits == 9'b111111111) begin
                clamped[channel] = sum[channel][22:7];
            end else if (sum[channel][30]) begin
                clamped[channel] = 16'h8000;
            end else begin
                clamped[channel] = 16'h7fff;
            end
        end
    end

    // I waits one cycle for Q
    clock_gate u_hold_gate (
        .clk       (clk_core),
        .enable    (sum_i),
        .scan_en   (scan_en),
        .gated_clk (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
        hold_i <= clamped;
    end

    // Output registers
    // The gate is open during reset, so the reset also reaches the outputs at
    // a clock edge when a simulation starts with the reset already low.
    clock_gate u_dac_gate (
        .clk       (clk_core),
        .enable    (sum_q || !rst_core_n),
        .scan_en   (scan_en),
        .gated_clk (dac_clk)
    );

    always_ff @(posedge dac_clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
            dac_i <= '0;
            dac_q <= '0;
        end else begin
            dac_i <= hold_i;
            dac_q <= clamped;
        end
    end

    for (genvar channel = 0; channel < 4; channel++) begin : g_frame
        always_ff @(posedge clk_core or negedge rst_core_n) begin
            if (!rst_core_n) begin
                dac_frame[channel] <= 1'b0;
            end else begin
                dac_frame[channel] <= sum_q;
            end
        end
    end

endmodule
