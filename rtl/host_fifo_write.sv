// ============================================================================
// host_fifo_write.sv : host FIFO storage and write pointer
// ============================================================================

module host_fifo_write (
    input  logic             clk_host,
    input  logic             rst_host_n,
    input  logic             scan_en,
    input  logic             clear,
    input  logic             write_valid,
    input  logic [31:0]      write_data,
    input  logic [4:0]       read_pointer_gray,
    output logic [4:0]       write_pointer_gray,
    output logic [4:0]       fill,
    output logic [15:0][31:0] storage
);

    logic       write_enable;
    logic [4:0] write_pointer;
    logic [4:0] write_pointer_next;
    logic [4:0] read_pointer_sync;
    logic [4:0] read_pointer;

    assign write_enable = write_valid && !clear;
    assign write_pointer_next = write_pointer + 5'd1;

    // Write pointer
    always_ff @(posedge clk_host or negedge rst_host_n) begin
        if (!rst_host_n) begin
            write_pointer      <= 5'd0;
            write_pointer_gray <= 5'd0;
        end else if (clear) begin
            write_pointer      <= 5'd0;
            write_pointer_gray <= 5'd0;
        end else if (write_enable) begin
            write_pointer      <= write_pointer_next;
            write_pointer_gray <= write_pointer_next ^ (write_pointer_next >> 1);
        end
    end

    // Read pointer from clk_core
    sync_2ff #(
        .WIDTH (5)
    ) u_read_pointer_sync (
        .clk   (clk_host),
        .rst_n (rst_host_n),
        .d     (read_pointer_gray),
        .q     (read_pointer_sync)
    );

    always_comb begin
        for (int bit_index = 0; bit_index < 5; bit_index++) begin
            read_pointer[bit_index] = ^(read_pointer_sync >> bit_index);
        end
    end

    assign fill = write_pointer - read_pointer;

    // Storage, one gated word per entry
    for (genvar entry = 0; entry < 16; entry++) begin : g_entry
        logic        entry_clk;
        logic [31:0] word;

        clock_gate u_entry_gate (
            .clk       (clk_host),
            .enable    (write_enable && write_pointer[3:0] == 4'(entry)),
            .scan_en   (scan_en),
            .gated_clk (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            word <= write_data;
        end

        assign storage[entry] = word;
    end

endmodule
