// ============================================================================
// host_fifo_read.sv : host FIFO read side in clk_core
// ============================================================================

module host_fifo_read (
    input  logic              clk_core,
    input  logic              rst_core_n,
    input  logic              flush,
    input  logic [4:0]        write_pointer_gray,
    input  logic [15:0][31:0] storage,
    input  logic              pop,
    output logic              command_ready,
    output logic [31:0]       header_word,
    output logic [31:0]       high_word,
    output logic [31:0]       low_word,
    output logic [4:0]        read_pointer_gray
);

    logic [4:0] write_pointer_sync;
    logic [4:0] write_pointer;
    logic [4:0] read_pointer;
    logic [4:0] release_pointer;
    logic [4:0] release_pointer_next;
    logic [4:0] fill;
    logic [3:0] high_index;
    logic [3:0] low_index;

    // Write pointer from clk_host
    // During a host reset the write half holds its pointer at 0, so this copy
    // settles at 0 while the flush holds the read pointer there.
    sync_2ff #(
        .WIDTH (5)
    ) u_write_pointer_sync (
        .clk   (clk_core),
        .rst_n (rst_core_n),
        .d     (write_pointer_gray),
        .q     (write_pointer_sync)
    );

    always_comb begin
        for (int bit_index = 0; bit_index < 5; bit_index++) begin
            write_pointer[bit_index] = ^(write_pointer_sync >> bit_index);
        end
    end

    // Whole commands
    // The write half stores only whole commands from a read pointer of 0, so
    // every command starts at a multiple of three words and is read in one
    // cycle, which lets the scheduler issue in consecutive cycles.
    assign fill = write_pointer - read_pointer;
    assign command_ready = fill >= 5'd3;

    assign high_index = read_pointer[3:0] + 4'd1;
    assign low_index = read_pointer[3:0] + 4'd2;
    assign header_word = storage[read_pointer[3:0]];
    assign high_word = storage[high_index];
    assign low_word = storage[low_index];

    // Read pointer
    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            read_pointer <= 5'd0;
        end else if (flush) begin
            read_pointer <= 5'd0;
        end else if (pop) begin
            read_pointer <= read_pointer + 5'd3;
        end
    end

    // Freed entries go back to clk_host one per cycle, so the Gray pointer
    // changes one bit at a time although a command frees three entries.
    assign release_pointer_next = release_pointer + 5'd1;

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            release_pointer   <= 5'd0;
            read_pointer_gray <= 5'd0;
        end else if (flush) begin
            release_pointer   <= 5'd0;
            read_pointer_gray <= 5'd0;
        end else if (release_pointer != read_pointer) begin
            release_pointer   <= release_pointer_next;
            read_pointer_gray <= release_pointer_next ^ (release_pointer_next >> 1);
        end
    end

endmodule
