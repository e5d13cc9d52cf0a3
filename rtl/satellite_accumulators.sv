// ============================================================================
// satellite_accumulators.sv : per-satellite complex sums and partial-sum output
// ============================================================================

module satellite_accumulators (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    // Slot tokens of the I and Q halves, a cycle before they add
    input  logic         add_i,
    input  logic         add_q,
    input  logic [1:0]   satellite_i,
    input  logic [1:0]   satellite_q,
    input  logic         first_i,
    input  logic         first_q,
    input  logic         copy,

    input  logic [14:0]  contribution,

    output logic         psum_valid,
    output logic [159:0] psum_data
);

    logic [7:0][19:0] sums;
    logic [2:0]       target_next;
    logic             add;
    logic [2:0]       target;
    logic [19:0]      addend;
    logic [19:0]      sum_next;

    // Entry 2s holds the I sum of satellite s and entry 2s + 1 its Q sum.
    // The entry is read a cycle ahead, which is safe because one entry is
    // added to at most every eighth cycle.
    assign target_next = add_q ? {satellite_q, 1'b1} : {satellite_i, 1'b0};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            add    <= 1'b0;
            target <= '0;
            addend <= '0;
        end else begin
            add    <= add_i | add_q;
            target <= target_next;
            addend <= (add_q ? first_q : first_i) ? 20'd0 : sums[target_next];
        end
    end

    assign sum_next = addend + {{5{contribution[14]}}, contribution};

    for (genvar entry = 0; entry < 8; entry++) begin : g_entry
        slot_register #(
            .WIDTH (20)
        ) u_sum (
            .clk     (clk),
            .rst_n   (rst_n),
            .scan_en (scan_en),
            .load    (add & (target == 3'(entry))),
            .d       (sum_next),
            .q       (sums[entry])
        );
    end

    // Frame result, held until the next frame's
    slot_register #(
        .WIDTH (160)
    ) u_psum (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .load    (copy),
        .d       (sums),
        .q       (psum_data)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            psum_valid <= 1'b0;
        end else begin
            psum_valid <= copy;
        end
    end

endmodule
