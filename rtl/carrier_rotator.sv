// ============================================================================
// carrier_rotator.sv : quarter-wave sine table and complex rotation
// ============================================================================

module carrier_rotator
    import beacon_tables_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // Slot tokens
    input  logic        phase_load_early,
    input  logic        phase_load_middle,
    input  logic        phase_load_late,
    input  logic        hold_load,
    input  logic        result_load,

    input  logic [9:0]  carrier_phase,
    input  logic [12:0] sample,

    output logic [13:0] rotated_i,
    output logic [13:0] rotated_q
);

    logic [9:0]         phase_early;
    logic [9:0]         phase_middle;
    logic [9:0]         phase;
    logic [9:0]         cosine_phase;
    logic [12:0]        sine_value;
    logic [12:0]        cosine_value;
    logic [12:0]        sample_reg;
    logic [12:0]        sine;
    logic [12:0]        cosine;

    logic signed [25:0] cosine_product;
    logic signed [25:0] sine_product;
    logic signed [25:0] cosine_held;
    logic signed [25:0] sine_held;
    logic signed [26:0] sum_i;
    logic signed [26:0] sum_q;

    // Carrier phase carried to the multipliers
    slot_register #(
        .WIDTH (10)
    ) u_phase_early (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .load    (phase_load_early),
        .d       (carrier_phase),
        .q       (phase_early)
    );

    slot_register #(
        .WIDTH (10)
    ) u_phase_middle (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .load    (phase_load_middle),
        .d       (phase_early),
        .q       (phase_middle)
    );

    slot_register #(
        .WIDTH (10)
    ) u_phase_late (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .load    (phase_load_late),
        .d       (phase_middle),
        .q       (phase)
    );

    // Sine and cosine from the quarter wave, cosine a quarter turn ahead
    assign cosine_phase = phase + 10'd256;

    quarter_sine u_sine (
        .phase (phase),
        .value (sine_value)
    );

    quarter_sine u_cosine (
        .phase (cosine_phase),
        .value (cosine_value)
    );

    // Multiplier operands, the I half's sample first
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_reg <= '0;
            sine       <= '0;
            cosine     <= '0;
        end else begin
            sample_reg <= sample;
            sine       <= sine_value;
            cosine     <= cosine_value;
        end
    end

    // Each half's sample times cosine and sine
    pipelined_multiplier #(
        .A_WIDTH     (13),
        .B_WIDTH     (13),
        .SLICE_WIDTH (5),
        .ROUND       (0),
        .DROP        (0),
        .OUT_WIDTH   (26)
    ) u_cosine_product (
        .clk     (clk),
        .rst_n   (rst_n),
        .a       (sample_reg),
        .b       (cosine),
        .product (cosine_product)
    );

    pipelined_multiplier #(
        .A_WIDTH     (13),
        .B_WIDTH     (13),
        .SLICE_WIDTH (5),
        .ROUND       (0),
        .DROP        (0),
        .OUT_WIDTH   (26)
    ) u_sine_product (
        .clk     (clk),
        .rst_n   (rst_n),
        .a       (sample_reg),
        .b       (sine),
        .product (sine_product)
    );

    slot_register #(
        .WIDTH (52)
    ) u_held (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .load    (hold_load),
        .d       ({cosine_product, sine_product}),
        .q       ({cosine_held, sine_held})
    );

    // r_I = (y_I cos - y_Q sin + 2^11) >>> 12, r_Q = (y_I sin + y_Q cos + 2^11) >>> 12
    assign sum_i = 27'(cosine_held) - 27'(sine_product) + 27'sd2048;
    assign sum_q = 27'(sine_held) + 27'(cosine_product) + 27'sd2048;

    slot_register #(
        .WIDTH (28)
    ) u_result (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .load    (result_load),
        .d       ({sum_i[25:12], sum_q[25:12]}),
        .q       ({rotated_i, rotated_q})
    );

endmodule
