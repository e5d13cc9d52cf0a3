// ============================================================================
// gain_stage.sv : amplitude multiply of the rotated sample
// ============================================================================

module gain_stage (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // Slot tokens, one load per carry register
    input  logic [5:0]  gain_load,
    input  logic        quadrature,

    input  logic [11:0] gain,
    input  logic [13:0] rotated_i,
    input  logic [13:0] rotated_q,

    output logic [14:0] contribution
);

    logic [6:0][11:0]   gain_carry;
    logic [13:0]        rotated;

    // Gain carried alongside the slot until both halves have taken it
    assign gain_carry[0] = gain;

    for (genvar stage = 0; stage < 6; stage++) begin : g_carry
        slot_register #(
            .WIDTH (12)
        ) u_gain (
            .clk     (clk),
            .rst_n   (rst_n),
            .scan_en (scan_en),
            .load    (gain_load[stage]),
            .d       (gain_carry[stage]),
            .q       (gain_carry[stage+1])
        );
    end

    // e = (r * g + 2^10) >>> 11, I half first, with the gain held from the
    // last carry register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rotated <= '0;
        end else begin
            rotated <= quadrature ? rotated_q : rotated_i;
        end
    end

    pipelined_multiplier #(
        .A_WIDTH     (14),
        .B_WIDTH     (13),
        .SLICE_WIDTH (5),
        .ROUND       (1024),
        .DROP        (11),
        .OUT_WIDTH   (15)
    ) u_product (
        .clk     (clk),
        .rst_n   (rst_n),
        .a       (rotated),
        .b       ({1'b0, gain_carry[6]}),
        .product (contribution)
    );

endmodule
