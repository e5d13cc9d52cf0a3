// ============================================================================
// crossbar_slice.sv : one partition's crosspoints and running sums
// ============================================================================

module crossbar_slice #(
    parameter int GROUP = 0
) (
    input  logic             clk_core,
    input  logic             rst_core_n,
    input  logic             scan_en,
    input  logic             psum_valid,
    input  logic [159:0]     psum_data,
    input  logic             xp_valid,
    input  logic             xp_write,
    input  logic [1:0]       xp_group,
    input  logic [1:0]       xp_channel,
    input  logic [15:0]      xp_wdata,
    output logic [15:0]      xp_read_data,
    input  logic             term_i_in,
    input  logic             term_q_in,
    output logic             term_i_out,
    output logic             term_q_out,
    input  logic [3:0][30:0] sum_in,
    output logic [3:0][30:0] sum_out
);

    logic             psum_clk;
    logic [159:0]     psum;
    logic [3:0][15:0] crosspoint;
    logic [3:0][15:0] setting_in_use;
    logic             xp_selected;
    logic [3:0]       q_select;
    logic             local_clk;
    logic [3:0][28:0] local_next;
    logic [3:0][28:0] local_sum;
    logic             sum_clk;
    logic [3:0][30:0] sum_next;

    // ========================================================================
    // Partial sums
    // ========================================================================
    // Registered straight from the partition pins, before any arithmetic.
    // The crosspoint settings are taken in the same edge, so a write that
    // lands while the sums pass applies only from the next partial sums.
    clock_gate u_psum_gate (
        .clk       (clk_core),
        .enable    (psum_valid),
        .scan_en   (scan_en),
        .gated_clk (psum_clk)
    );

    always_ff @(posedge psum_clk) begin
        psum           <= psum_data;
        setting_in_use <= crosspoint;
    end

    // ========================================================================
    // Crosspoint registers
    // ========================================================================
    // The gates are open during reset, so the reset also reaches the
    // settings at a clock edge when a simulation starts with the reset low.
    assign xp_selected = xp_valid && xp_group == 2'(GROUP);

    for (genvar channel = 0; channel < 4; channel++) begin : g_crosspoint
        logic        crosspoint_clk;
        logic [15:0] setting;

        clock_gate u_crosspoint_gate (
            .clk       (clk_core),
            .enable    ((xp_selected && xp_write && xp_channel == 2'(channel)) || !rst_core_n),
            .scan_en   (scan_en),
            .gated_clk (crosspoint_clk)
        );

        always_ff @(posedge crosspoint_clk or negedge rst_core_n) begin
            if (!rst_core_n) begin
                setting <= 16'd0;
            end else begin
                setting <= xp_wdata;
            end
        end

        assign crosspoint[channel] = setting;
    end

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            xp_read_data <= 16'd0;
        end else if (xp_selected && !xp_write) begin
            xp_read_data <= crosspoint[xp_channel];
        end else begin
            xp_read_data <= 16'd0;
        end
    end

    // ========================================================================
    // Local sums
    // ========================================================================
    // The I terms are added in one cycle and the Q terms in the next, so one
    // set of adders serves both. The four terms of a channel are added a
    // cycle ahead of the running sum to keep the shifts and the carry chain
    // of the running sum apart.

    // Field selects, one register for each satellite
    // The Q mark is always the I mark of the cycle before, so each select is
    // a copy of the I mark taken one cycle later. The mark from the south
    // then drives four registers rather than every field mux.
    always_ff @(posedge clk_core) begin
        q_select <= {4{term_i_in}};
    end

    for (genvar channel = 0; channel < 4; channel++) begin : g_local
        logic [3:0][26:0] term;

        for (genvar satellite = 0; satellite < 4; satellite++) begin : g_term
            logic [19:0] field;
            logic [26:0] scaled;

            assign field = q_select[satellite] ? psum[40*satellite+20 +: 20] : psum[40*satellite +: 20];
            assign scaled = {{7{field[19]}}, field} << setting_in_use[channel][4*satellite +: 3];
            assign term[satellite] = setting_in_use[channel][4*satellite+3] ? scaled : 27'd0;
        end

        assign local_next[channel] = {{2{term[0][26]}}, term[0]}
                                   + {{2{term[1][26]}}, term[1]}
                                   + {{2{term[2][26]}}, term[2]}
                                   + {{2{term[3][26]}}, term[3]};
    end

    clock_gate u_local_gate (
        .clk       (clk_core),
        .enable    (term_i_in || term_q_in),
        .scan_en   (scan_en),
        .gated_clk (local_clk)
    );

    always_ff @(posedge local_clk) begin
        local_sum <= local_next;
    end

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            term_i_out <= 1'b0;
            term_q_out <= 1'b0;
        end else begin
            term_i_out <= term_i_in;
            term_q_out <= term_q_in;
        end
    end

    // ========================================================================
    // Running sums
    // ========================================================================
    for (genvar channel = 0; channel < 4; channel++) begin : g_sum
        assign sum_next[channel] = sum_in[channel] + {{2{local_sum[channel][28]}}, local_sum[channel]};
    end

    clock_gate u_sum_gate (
        .clk       (clk_core),
        .enable    (term_i_out || term_q_out),
        .scan_en   (scan_en),
        .gated_clk (sum_clk)
    );

    always_ff @(posedge sum_clk) begin
        sum_out <= sum_next;
    end

endmodule
