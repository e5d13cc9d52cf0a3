// ============================================================================
// pipelined_multiplier.sv : signed multiplier with registered partial products
// ============================================================================

module pipelined_multiplier #(
    parameter int A_WIDTH     = 13,
    parameter int B_WIDTH     = 13,
    parameter int SLICE_WIDTH = 5,
    parameter int ROUND       = 0,
    parameter int DROP        = 0,
    parameter int OUT_WIDTH   = A_WIDTH + B_WIDTH
) (
    input  logic                        clk,
    input  logic                        rst_n,
    input  logic signed [A_WIDTH-1:0]   a,
    input  logic signed [B_WIDTH-1:0]   b,
    output logic signed [OUT_WIDTH-1:0] product
);

    localparam int PRODUCT_WIDTH = A_WIDTH + B_WIDTH;
    localparam int SLICES        = (B_WIDTH + SLICE_WIDTH - 1) / SLICE_WIDTH;
    localparam int TOP_WIDTH     = B_WIDTH - (SLICES - 1) * SLICE_WIDTH;
    localparam int PART_WIDTH    = A_WIDTH + SLICE_WIDTH + 1;

    logic        [PART_WIDTH-1:0]             a_wide;
    logic        [SLICES-1:0][PART_WIDTH-1:0] part_next;
    logic        [SLICES-1:0][PART_WIDTH-1:0] part;
    logic signed [PRODUCT_WIDTH-1:0]          product_next;

    // Partial products of the unsigned low slices of b and its signed top
    // slice, as rows of a selected by single bits of b. Both operands must
    // come straight from the caller's registers. The rows are written out
    // so that a zero operand gives a known zero in a four-state simulation
    // when the other is unknown, as for a silent beacon's unwritten line.
    assign a_wide = PART_WIDTH'(a);

    for (genvar slice = 0; slice < SLICES; slice++) begin : g_part
        logic [PART_WIDTH-1:0] rows;

        if (slice < SLICES - 1) begin : g_low
            always_comb begin
                rows = '0;
                for (int row = 0; row < SLICE_WIDTH; row++) begin
                    rows = rows + (({PART_WIDTH{b[slice*SLICE_WIDTH+row]}} & a_wide) << row);
                end
            end
        end else begin : g_top
            always_comb begin
                rows = '0;
                for (int row = 0; row < TOP_WIDTH - 1; row++) begin
                    rows = rows + (({PART_WIDTH{b[slice*SLICE_WIDTH+row]}} & a_wide) << row);
                end
                rows = rows - (({PART_WIDTH{b[B_WIDTH-1]}} & a_wide) << (TOP_WIDTH - 1));
            end
        end

        assign part_next[slice] = rows;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            part <= '0;
        end else begin
            part <= part_next;
        end
    end

    // Sum of the shifted partial products and the rounding constant, less
    // the low bits that the caller drops
    always_comb begin
        product_next = PRODUCT_WIDTH'(ROUND);
        for (int slice = 0; slice < SLICES; slice++) begin
            product_next = product_next + (PRODUCT_WIDTH'(signed'(part[slice])) <<< (slice * SLICE_WIDTH));
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product <= '0;
        end else begin
            product <= product_next[DROP+OUT_WIDTH-1:DROP];
        end
    end

endmodule
