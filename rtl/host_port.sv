// ============================================================================
// host_port.sv : host stream port with word framing
// ============================================================================

module host_port (
    input  logic        clk_host,
    input  logic        rst_host_n,
    input  logic        scan_en,
    input  logic        clear,
    input  logic        host_valid,
    input  logic [31:0] host_data,
    output logic        host_ready,
    input  logic [4:0]  fifo_fill,
    output logic        word_valid,
    output logic [31:0] word_data
);

    logic       transfer;
    logic       accept;
    logic [1:0] word_index;
    logic       keep_command;
    logic [5:0] words_queued;
    logic       word_clk;

    // Word framing
    assign transfer = host_valid && host_ready;

    // The counter sees every transfer, kept or not, so the command boundary
    // survives a core reset that the sender never sees.
    always_ff @(posedge clk_host or negedge rst_host_n) begin
        if (!rst_host_n) begin
            word_index <= 2'd0;
        end else if (transfer) begin
            word_index <= (word_index == 2'd2) ? 2'd0 : word_index + 2'd1;
        end
    end

    // A command is kept only if its header arrived while the FIFO was out of
    // reset. The rest of a command cut by a core reset is dropped here.
    always_ff @(posedge clk_host or negedge rst_host_n) begin
        if (!rst_host_n) begin
            keep_command <= 1'b0;
        end else if (clear) begin
            keep_command <= 1'b0;
        end else if (transfer && word_index == 2'd0) begin
            keep_command <= 1'b1;
        end
    end

    assign accept = transfer && !clear && (word_index == 2'd0 || keep_command);

    // Stream register stage
    clock_gate u_word_gate (
        .clk       (clk_host),
        .enable    (accept),
        .scan_en   (scan_en),
        .gated_clk (word_clk)
    );

    always_ff @(posedge word_clk) begin
        word_data <= host_data;
    end

    always_ff @(posedge clk_host or negedge rst_host_n) begin
        if (!rst_host_n) begin
            word_valid <= 1'b0;
        end else begin
            word_valid <= accept;
        end
    end

    // Ready
    // Counts the words in the FIFO after this edge plus the one staged now.
    // The read pointer only advances, so the count is an upper bound.
    assign words_queued = {1'b0, fifo_fill} + {5'd0, word_valid} + {5'd0, accept};

    always_ff @(posedge clk_host or negedge rst_host_n) begin
        if (!rst_host_n) begin
            host_ready <= 1'b0;
        end else begin
            host_ready <= !clear && (words_queued < 6'd16);
        end
    end

endmodule
