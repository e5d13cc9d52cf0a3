// ============================================================================
// command_assembler.sv : three stream words to one host command
// ============================================================================

module command_assembler (
    input  logic        clk_core,
    input  logic        rst_core_n,
    input  logic        scan_en,
    input  logic        flush,
    input  logic        command_ready,
    // Header bits 22:8 are reserved
    // verilator lint_off UNUSEDSIGNAL
    input  logic [31:0] header_word,
    // verilator lint_on UNUSEDSIGNAL
    input  logic [31:0] high_word,
    input  logic [31:0] low_word,
    output logic        pop,
    input  logic        command_taken,
    output logic        command_valid,
    output logic        command_arm,
    output logic [1:0]  command_group,
    output logic [2:0]  command_target,
    output logic [7:0]  command_address,
    output logic [63:0] command_data,
    output logic [31:0] dropped_count
);

    localparam logic [3:0] OPCODE_WRITE = 4'd1;
    localparam logic [3:0] OPCODE_ARM   = 4'd2;

    logic header_write;
    logic header_arm;
    logic command_clk;
    logic drop;
    logic dropped_saturated;
    logic dropped_clk;

    // Opcode and target decode
    // An ARM ignores the group and target fields as well as its data words.
    assign header_write = header_word[31:28] == OPCODE_WRITE && header_word[25:23] <= 3'd4;
    assign header_arm = header_word[31:28] == OPCODE_ARM;

    // The next command is read as the scheduler takes the one before
    assign pop = command_ready && !flush && (!command_valid || command_taken);

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            command_valid <= 1'b0;
            command_arm   <= 1'b0;
        end else if (flush) begin
            command_valid <= 1'b0;
        end else if (pop) begin
            command_valid <= header_write || header_arm;
            command_arm   <= header_arm;
        end else if (command_taken) begin
            command_valid <= 1'b0;
        end
    end

    clock_gate u_command_gate (
        .clk       (clk_core),
        .enable    (pop),
        .scan_en   (scan_en),
        .gated_clk (command_clk)
    );

    always_ff @(posedge command_clk) begin
        command_group   <= header_word[27:26];
        command_target  <= header_word[25:23];
        command_address <= header_word[7:0];
        command_data    <= {high_word, low_word};
    end

    // DROPPED_COUNT
    // A host reset leaves the count alone, like every other core register.
    // The gate is open during reset, so the reset also reaches the count at a
    // clock edge when a simulation starts with the reset already low.
    assign drop = pop && !header_write && !header_arm;
    assign dropped_saturated = &dropped_count;

    clock_gate u_dropped_gate (
        .clk       (clk_core),
        .enable    ((drop && !dropped_saturated) || !rst_core_n),
        .scan_en   (scan_en),
        .gated_clk (dropped_clk)
    );

    always_ff @(posedge dropped_clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
            dropped_count <= 32'd0;
        end else begin
            dropped_count <= dropped_count + 32'd1;
        end
    end

endmodule
