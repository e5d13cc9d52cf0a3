// ============================================================================
// epoch_timer.sv : epoch detection and partition frame starts
// ============================================================================

module epoch_timer (
    input  logic        clk_core,
    input  logic        rst_core_n,
    input  logic        scan_en,
    input  logic        epoch_strobe,
    input  logic        armed,
    output logic [3:0]  frame_start,
    output logic [3:0]  frame_swap,
    output logic        swap_start,
    output logic        issue_block,
    output logic        path_window,
    output logic        word_window,
    output logic        running,
    output logic        active_bank,
    output logic [31:0] epoch_count,
    output logic [31:0] offgrid_count
);

    // Partition frame cycle that samples an on-grid frame_start
    localparam logic [8:0] GRID_CYCLE = 9'd258;
    localparam logic [8:0] LAST_CYCLE = 9'd259;

    logic       strobe_sample;
    logic       strobe_low;
    logic       strobe_primed;
    logic       epoch;
    logic       restart;
    logic [8:0] issue_cycle;
    logic       offgrid;
    logic       offgrid_saturated;
    logic       epoch_clk;
    logic       offgrid_clk;

    // ========================================================================
    // Epoch detection
    // ========================================================================
    // strobe_primed keeps the first sample after reset from counting as a
    // rise, so a strobe held high through reset starts nothing.
    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            strobe_sample <= 1'b0;
            strobe_low    <= 1'b0;
            strobe_primed <= 1'b0;
        end else begin
            strobe_sample <= epoch_strobe;
            strobe_low    <= strobe_primed && !strobe_sample;
            strobe_primed <= 1'b1;
        end
    end

    assign epoch = strobe_sample && strobe_low;
    assign swap_start = epoch && armed;

    // ========================================================================
    // Frame start
    // ========================================================================
    // Epoch sampled at edge E, frame_start at E + 1, partitions sample it at
    // E + 2 and begin cycle 0 at E + 3.
    for (genvar group = 0; group < 4; group++) begin : g_start
        always_ff @(posedge clk_core or negedge rst_core_n) begin
            if (!rst_core_n) begin
                frame_start[group] <= 1'b0;
                frame_swap[group]  <= 1'b0;
            end else begin
                frame_start[group] <= epoch;
                frame_swap[group]  <= swap_start;
            end
        end
    end

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            restart     <= 1'b0;
            running     <= 1'b0;
            active_bank <= 1'b0;
        end else begin
            restart     <= epoch;
            running     <= running || swap_start;
            active_bank <= active_bank ^ swap_start;
        end
    end

    // ========================================================================
    // Frame cycle mirror
    // ========================================================================
    // issue_cycle is the partitions' frame cycle one cycle ahead, which is the
    // cycle in which a write decided now is at the partition port.
    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            issue_cycle <= 9'd0;
        end else if (restart || issue_cycle == LAST_CYCLE) begin
            issue_cycle <= 9'd0;
        end else begin
            issue_cycle <= issue_cycle + 9'd1;
        end
    end

    // Issue cycles of the path-state and the message and schedule macros
    assign path_window = issue_cycle == 9'd254 || issue_cycle == 9'd256 || issue_cycle == 9'd257 || issue_cycle == 9'd259;
    assign word_window = issue_cycle == 9'd257 || issue_cycle == 9'd258 || issue_cycle == 9'd259 || issue_cycle == 9'd0;

    // No write from the epoch until the new frame's cycle 0
    assign issue_block = epoch || restart;

    // ========================================================================
    // EPOCH_COUNT and OFFGRID_COUNT
    // ========================================================================
    // The gates are open during reset, so the reset also reaches the counts
    // at a clock edge when a simulation starts with the reset already low.
    clock_gate u_epoch_gate (
        .clk       (clk_core),
        .enable    (epoch || !rst_core_n),
        .scan_en   (scan_en),
        .gated_clk (epoch_clk)
    );

    always_ff @(posedge epoch_clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
            epoch_count <= 32'd0;
        end else begin
            epoch_count <= epoch_count + 32'd1;
        end
    end

    assign offgrid = epoch && running && issue_cycle != GRID_CYCLE;
    assign offgrid_saturated = &offgrid_count;

    clock_gate u_offgrid_gate (
        .clk       (clk_core),
        .enable    ((offgrid && !offgrid_saturated) || !rst_core_n),
        .scan_en   (scan_en),
        .gated_clk (offgrid_clk)
    );

    always_ff @(posedge offgrid_clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
            offgrid_count <= 32'd0;
        end else begin
            offgrid_count <= offgrid_count + 32'd1;
        end
    end

endmodule
