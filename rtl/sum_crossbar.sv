// ============================================================================
// sum_crossbar.sv : sixteen partial sums into four DAC channels
// ============================================================================

module sum_crossbar (
    input  logic              clk_core,
    input  logic              rst_core_n,
    input  logic              scan_en,
    input  logic [3:0]        psum_valid,
    input  logic [3:0][159:0] psum_data,
    input  logic              xp_valid,
    input  logic              xp_write,
    input  logic [1:0]        xp_group,
    input  logic [1:0]        xp_channel,
    input  logic [15:0]       xp_wdata,
    output logic [15:0]       xp_read_data,
    output logic [3:0][15:0]  dac_i,
    output logic [3:0][15:0]  dac_q,
    output logic [3:0]        dac_frame
);

    // Rounding constant of the channel sums, 2^9
    localparam logic [30:0] ROUNDING = 31'd64;

    logic [1:0]             valid_delay;
    logic [4:0]             term_i;
    logic [4:0]             term_q;
    logic [4:0][3:0][30:0]  sum;
    logic [3:0][15:0]       slice_read_data;

    // ========================================================================
    // Slice timing
    // ========================================================================
    // With psum_valid in cycle X, slice g adds its I terms in cycle X + 1 + g
    // and its I running sum one cycle later. Q follows one cycle behind I,
    // and the output registers change at edge X + 8.
    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            valid_delay <= 2'b00;
        end else begin
            valid_delay <= {valid_delay[0], psum_valid[0]};
        end
    end

    assign term_i[0] = valid_delay[0];
    assign term_q[0] = valid_delay[1];
    assign sum[0] = {4{ROUNDING}};

    // ========================================================================
    // Slices, south to north
    // ========================================================================
    for (genvar group = 0; group < 4; group++) begin : g_slice
        crossbar_slice #(
            .GROUP (group)
        ) u_slice (
            .clk_core     (clk_core),
            .rst_core_n   (rst_core_n),
            .scan_en      (scan_en),
            .psum_valid   (psum_valid[group]),
            .psum_data    (psum_data[group]),
            .xp_valid     (xp_valid),
            .xp_write     (xp_write),
            .xp_group     (xp_group),
            .xp_channel   (xp_channel),
            .xp_wdata     (xp_wdata),
            .xp_read_data (slice_read_data[group]),
            .term_i_in    (term_i[group]),
            .term_q_in    (term_q[group]),
            .term_i_out   (term_i[group+1]),
            .term_q_out   (term_q[group+1]),
            .sum_in       (sum[group]),
            .sum_out      (sum[group+1])
        );
    end

    // Only the addressed slice returns a value
    assign xp_read_data = slice_read_data[0] | slice_read_data[1] | slice_read_data[2] | slice_read_data[3];

    // ========================================================================
    // Output stage
    // ========================================================================
    crossbar_output u_output (
        .clk_core   (clk_core),
        .rst_core_n (rst_core_n),
        .scan_en    (scan_en),
        .term_i     (term_i[4]),
        .term_q     (term_q[4]),
        .sum        (sum[4]),
        .dac_i      (dac_i),
        .dac_q      (dac_q),
        .dac_frame  (dac_frame)
    );

endmodule
