// ============================================================================
// pulse_interpolator.sv : fractional-delay pulse-shaping interpolator
// ============================================================================

module pulse_interpolator
    import beacon_tables_pkg::*;
#(
    parameter int INTERP_SPAN = 4
) (
    input  logic                     clk,
    input  logic                     rst_n,

    // Q half in the coefficient, select and tree stages
    input  logic                     coef_quadrature,
    input  logic                     select_quadrature,

    input  logic                     biphase,
    input  logic [4:0]               phase_i,
    input  logic [4:0]               phase_q,
    input  logic [2*INTERP_SPAN-1:0] chips_i,
    input  logic [2*INTERP_SPAN-1:0] chips_q,

    output logic [12:0]              sample
);

    localparam int PAIRS = (INTERP_SPAN + 1) / 2;

    logic [4:0]                             phase;
    logic                                   mirrored;
    logic                                   middle;
    logic [3:0]                             row;
    logic [INTERP_SPAN-1:0][COEF_WIDTH-1:0] coef_next;
    logic [INTERP_SPAN-1:0][COEF_WIDTH-1:0] coef;
    logic                                   halve_coef;

    logic [2*INTERP_SPAN-1:0]               chips;
    logic [INTERP_SPAN-1:0][12:0]           term;
    logic [PAIRS-1:0][13:0]                 pair_next;
    logic [PAIRS-1:0][13:0]                 pair;
    logic                                   halve_select;
    logic [13:0]                            total;

    // Coefficients of the half's phase, phases past 16 read the mirrored tap
    // of phase 32 - m. Phase 16 is its own mirror and the only stored row
    // that a 4-bit row number cannot reach.
    assign phase    = coef_quadrature ? phase_q : phase_i;
    assign mirrored = phase > 5'd16;
    assign middle   = phase == 5'd16;
    assign row      = mirrored ? 4'd0 - phase[3:0] : phase[3:0];

    for (genvar tap = 0; tap < INTERP_SPAN; tap++) begin : g_coef
        assign coef_next[tap] = middle ? PULSE_COEF[INTERP_SPAN][16][tap]
                                       : PULSE_COEF[INTERP_SPAN][{1'b0, row}][mirrored ? INTERP_SPAN - 1 - tap : tap];
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            coef       <= '0;
            halve_coef <= 1'b0;
        end else begin
            coef       <= coef_next;
            halve_coef <= biphase & ~coef_quadrature;
        end
    end

    // Each chip selects, negates or zeroes its coefficient
    assign chips = select_quadrature ? chips_q : chips_i;

    for (genvar tap = 0; tap < INTERP_SPAN; tap++) begin : g_term
        logic [12:0] magnitude;

        assign magnitude = {2'b00, coef[tap]};
        assign term[tap] = chips[2*tap] ? (chips[2*tap+1] ? 13'd0 - magnitude : magnitude) : 13'd0;
    end

    // Adder tree, pairs first
    for (genvar pair_index = 0; pair_index < PAIRS; pair_index++) begin : g_pair
        if (2 * pair_index + 1 < INTERP_SPAN) begin : g_two
            assign pair_next[pair_index] = {term[2*pair_index][12], term[2*pair_index]}
                                         + {term[2*pair_index+1][12], term[2*pair_index+1]};
        end else begin : g_one
            assign pair_next[pair_index] = {term[2*pair_index][12], term[2*pair_index]};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pair         <= '0;
            halve_select <= 1'b0;
        end else begin
            pair         <= pair_next;
            halve_select <= halve_coef;
        end
    end

    always_comb begin
        total = '0;
        for (int pair_index = 0; pair_index < PAIRS; pair_index++) begin
            total = total + pair[pair_index];
        end
    end

    // The biphase-L I branch is halved, floor division
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample <= '0;
        end else begin
            sample <= halve_select ? total[13:1] : total[12:0];
        end
    end

endmodule
