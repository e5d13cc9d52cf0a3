// ============================================================================
// host_ingress.sv : host stream to partition write ports
// ============================================================================

module host_ingress (
    input  logic             clk_host,
    input  logic             rst_host_n,
    input  logic             rst_host_port_n,
    input  logic             clk_core,
    input  logic             rst_core_n,
    input  logic             rst_core_port_n,
    input  logic             scan_en,
    input  logic             host_valid,
    input  logic [31:0]      host_data,
    output logic             host_ready,
    input  logic             running,
    input  logic             issue_block,
    input  logic             path_window,
    input  logic             word_window,
    input  logic             swap_start,
    output logic             armed,
    output logic             holding,
    output logic [31:0]      dropped_count,
    output logic [3:0]       hw_valid,
    output logic [3:0][2:0]  hw_target,
    output logic [3:0][7:0]  hw_addr,
    output logic [3:0][63:0] hw_data
);

    logic              core_active;
    logic              host_active;
    logic              host_clear;
    logic              core_flush;
    logic [4:0]        fifo_fill;
    logic              word_valid;
    logic [31:0]       word_data;
    logic [4:0]        write_pointer_gray;
    logic [4:0]        read_pointer_gray;
    logic [15:0][31:0] storage;
    logic              command_ready;
    logic [31:0]       header_word;
    logic [31:0]       high_word;
    logic [31:0]       low_word;
    logic              pop;
    logic              command_taken;
    logic              command_valid;
    logic              command_arm;
    logic [1:0]        command_group;
    logic [2:0]        command_target;
    logic [7:0]        command_address;
    logic [63:0]       command_data;

    // ========================================================================
    // Reset requests between the domains
    // ========================================================================
    // Each side clears its half of the FIFO at a clock edge of its own once
    // the other reset port is seen low, and releases only after its own
    // synchronizer has seen that port high again.
    sync_2ff u_core_active_sync (
        .clk   (clk_host),
        .rst_n (rst_host_n),
        .d     (rst_core_port_n),
        .q     (core_active)
    );

    assign host_clear = !core_active;

    sync_2ff u_host_active_sync (
        .clk   (clk_core),
        .rst_n (rst_core_n),
        .d     (rst_host_port_n),
        .q     (host_active)
    );

    assign core_flush = !host_active;

    // ========================================================================
    // clk_host side
    // ========================================================================
    host_port u_host_port (
        .clk_host   (clk_host),
        .rst_host_n (rst_host_n),
        .scan_en    (scan_en),
        .clear      (host_clear),
        .host_valid (host_valid),
        .host_data  (host_data),
        .host_ready (host_ready),
        .fifo_fill  (fifo_fill),
        .word_valid (word_valid),
        .word_data  (word_data)
    );

    host_fifo_write u_fifo_write (
        .clk_host           (clk_host),
        .rst_host_n         (rst_host_n),
        .scan_en            (scan_en),
        .clear              (host_clear),
        .write_valid        (word_valid),
        .write_data         (word_data),
        .read_pointer_gray  (read_pointer_gray),
        .write_pointer_gray (write_pointer_gray),
        .fill               (fifo_fill),
        .storage            (storage)
    );

    // ========================================================================
    // clk_core side
    // ========================================================================
    host_fifo_read u_fifo_read (
        .clk_core           (clk_core),
        .rst_core_n         (rst_core_n),
        .flush              (core_flush),
        .write_pointer_gray (write_pointer_gray),
        .storage            (storage),
        .pop                (pop),
        .command_ready      (command_ready),
        .header_word        (header_word),
        .high_word          (high_word),
        .low_word           (low_word),
        .read_pointer_gray  (read_pointer_gray)
    );

    command_assembler u_assembler (
        .clk_core        (clk_core),
        .rst_core_n      (rst_core_n),
        .scan_en         (scan_en),
        .flush           (core_flush),
        .command_ready   (command_ready),
        .header_word     (header_word),
        .high_word       (high_word),
        .low_word        (low_word),
        .pop             (pop),
        .command_taken   (command_taken),
        .command_valid   (command_valid),
        .command_arm     (command_arm),
        .command_group   (command_group),
        .command_target  (command_target),
        .command_address (command_address),
        .command_data    (command_data),
        .dropped_count   (dropped_count)
    );

    command_scheduler u_scheduler (
        .clk_core        (clk_core),
        .rst_core_n      (rst_core_n),
        .scan_en         (scan_en),
        .flush           (core_flush),
        .command_valid   (command_valid),
        .command_arm     (command_arm),
        .command_group   (command_group),
        .command_target  (command_target),
        .command_address (command_address),
        .command_data    (command_data),
        .command_taken   (command_taken),
        .running         (running),
        .issue_block     (issue_block),
        .path_window     (path_window),
        .word_window     (word_window),
        .swap_start      (swap_start),
        .armed           (armed),
        .holding         (holding),
        .hw_valid        (hw_valid),
        .hw_target       (hw_target),
        .hw_addr         (hw_addr),
        .hw_data         (hw_data)
    );

endmodule
