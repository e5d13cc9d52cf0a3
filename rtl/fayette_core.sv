// ============================================================================
// fayette_core.sv : Fayette-BSG core top level
// ============================================================================

// Each reset port also reaches the other domains through synchronizers
// verilator lint_off SYNCASYNCNET
module fayette_core (
    input  logic        clk_core,
    input  logic        rst_core_n,
    input  logic        epoch_strobe,
    input  logic        clk_host,
    input  logic        rst_host_n,
    input  logic        host_valid,
    input  logic [31:0] host_data,
    output logic        host_ready,
    input  logic        clk_apb,
    input  logic        rst_apb_n,
    input  logic        apb_psel,
    input  logic        apb_penable,
    input  logic        apb_pwrite,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [11:0] apb_paddr,
    input  logic [31:0] apb_pwdata,
    // verilator lint_on UNUSEDSIGNAL
    output logic [31:0] apb_prdata,
    output logic        apb_pready,
    output logic        apb_pslverr,
    output logic [15:0] dac0_i,
    output logic [15:0] dac0_q,
    output logic        dac0_frame,
    output logic [15:0] dac1_i,
    output logic [15:0] dac1_q,
    output logic        dac1_frame,
    output logic [15:0] dac2_i,
    output logic [15:0] dac2_q,
    output logic        dac2_frame,
    output logic [15:0] dac3_i,
    output logic [15:0] dac3_q,
    output logic        dac3_frame,
    input  logic        scan_en,
    input  logic        test_mode,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [21:0] scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output logic [21:0] scan_out
);
// verilator lint_on SYNCASYNCNET

    logic              rst_core_sync_n;
    logic              rst_host_sync_n;
    logic              rst_apb_sync_n;
    logic [3:0]        frame_start;
    logic [3:0]        frame_swap;
    logic              swap_start;
    logic              issue_block;
    logic              path_window;
    logic              word_window;
    logic              running;
    logic              active_bank;
    logic              armed;
    logic              holding;
    logic [31:0]       epoch_count;
    logic [31:0]       offgrid_count;
    logic [31:0]       dropped_count;
    logic [3:0]        hw_valid;
    logic [3:0][2:0]   hw_target;
    logic [3:0][7:0]   hw_addr;
    logic [3:0][63:0]  hw_data;
    logic [3:0]        psum_valid;
    logic [3:0][159:0] psum_data;
    logic              xp_valid;
    logic              xp_write;
    logic [1:0]        xp_group;
    logic [1:0]        xp_channel;
    logic [15:0]       xp_wdata;
    logic [15:0]       xp_read_data;
    logic [3:0][15:0]  dac_i;
    logic [3:0][15:0]  dac_q;
    logic [3:0]        dac_frame;

    // ========================================================================
    // Reset synchronizers
    // ========================================================================
    reset_sync u_core_reset_sync (
        .clk       (clk_core),
        .rst_in_n  (rst_core_n),
        .test_mode (test_mode),
        .rst_out_n (rst_core_sync_n)
    );

    reset_sync u_host_reset_sync (
        .clk       (clk_host),
        .rst_in_n  (rst_host_n),
        .test_mode (test_mode),
        .rst_out_n (rst_host_sync_n)
    );

    reset_sync u_apb_reset_sync (
        .clk       (clk_apb),
        .rst_in_n  (rst_apb_n),
        .test_mode (test_mode),
        .rst_out_n (rst_apb_sync_n)
    );

    // ========================================================================
    // Host stream ingress
    // ========================================================================
    host_ingress u_host_ingress (
        .clk_host        (clk_host),
        .rst_host_n      (rst_host_sync_n),
        .rst_host_port_n (rst_host_n),
        .clk_core        (clk_core),
        .rst_core_n      (rst_core_sync_n),
        .rst_core_port_n (rst_core_n),
        .scan_en         (scan_en),
        .host_valid      (host_valid),
        .host_data       (host_data),
        .host_ready      (host_ready),
        .running         (running),
        .issue_block     (issue_block),
        .path_window     (path_window),
        .word_window     (word_window),
        .swap_start      (swap_start),
        .armed           (armed),
        .holding         (holding),
        .dropped_count   (dropped_count),
        .hw_valid        (hw_valid),
        .hw_target       (hw_target),
        .hw_addr         (hw_addr),
        .hw_data         (hw_data)
    );

    // A partition samples no host write later than four clk_core cycles
    // after rst_host_n falls. Judged only with the core out of reset, since
    // the write ports hold no value before the core reset has acted.
    always_ff @(posedge clk_core) begin
        assert (test_mode !== 1'b0
                || rst_core_n !== 1'b1
                || rst_host_n !== 1'b0
                || $past(rst_host_n, 1) !== 1'b0
                || $past(rst_host_n, 2) !== 1'b0
                || $past(rst_host_n, 3) !== 1'b0
                || $past(rst_host_n, 4) !== 1'b0
                || hw_valid === 4'b0000);
    end

    // ========================================================================
    // APB register file
    // ========================================================================
    apb_regfile u_apb_regfile (
        .clk_apb         (clk_apb),
        .rst_apb_n       (rst_apb_sync_n),
        .clk_core        (clk_core),
        .rst_core_n      (rst_core_sync_n),
        .rst_core_port_n (rst_core_n),
        .scan_en         (scan_en),
        .apb_psel        (apb_psel),
        .apb_penable     (apb_penable),
        .apb_pwrite      (apb_pwrite),
        .apb_paddr       (apb_paddr[11:2]),
        .apb_pwdata      (apb_pwdata[15:0]),
        .apb_prdata      (apb_prdata),
        .apb_pready      (apb_pready),
        .apb_pslverr     (apb_pslverr),
        .running         (running),
        .armed           (armed),
        .active_bank     (active_bank),
        .holding         (holding),
        .epoch_count     (epoch_count),
        .offgrid_count   (offgrid_count),
        .dropped_count   (dropped_count),
        .xp_valid        (xp_valid),
        .xp_write        (xp_write),
        .xp_group        (xp_group),
        .xp_channel      (xp_channel),
        .xp_wdata        (xp_wdata),
        .xp_read_data    (xp_read_data)
    );

    // ========================================================================
    // Epoch timing
    // ========================================================================
    epoch_timer u_epoch_timer (
        .clk_core      (clk_core),
        .rst_core_n    (rst_core_sync_n),
        .scan_en       (scan_en),
        .epoch_strobe  (epoch_strobe),
        .armed         (armed),
        .frame_start   (frame_start),
        .frame_swap    (frame_swap),
        .swap_start    (swap_start),
        .issue_block   (issue_block),
        .path_window   (path_window),
        .word_window   (word_window),
        .running       (running),
        .active_bank   (active_bank),
        .epoch_count   (epoch_count),
        .offgrid_count (offgrid_count)
    );

    // ========================================================================
    // Partitions, south to north
    // ========================================================================
    beacon_group u_group0 (
        .clk_core    (clk_core),
        .rst_core_n  (rst_core_sync_n),
        .frame_start (frame_start[0]),
        .frame_swap  (frame_swap[0]),
        .hw_valid    (hw_valid[0]),
        .hw_target   (hw_target[0]),
        .hw_addr     (hw_addr[0]),
        .hw_data     (hw_data[0]),
        .psum_valid  (psum_valid[0]),
        .psum_data   (psum_data[0]),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (scan_in[3:0]),
        .scan_out    (scan_out[3:0])
    );

    beacon_group u_group1 (
        .clk_core    (clk_core),
        .rst_core_n  (rst_core_sync_n),
        .frame_start (frame_start[1]),
        .frame_swap  (frame_swap[1]),
        .hw_valid    (hw_valid[1]),
        .hw_target   (hw_target[1]),
        .hw_addr     (hw_addr[1]),
        .hw_data     (hw_data[1]),
        .psum_valid  (psum_valid[1]),
        .psum_data   (psum_data[1]),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (scan_in[7:4]),
        .scan_out    (scan_out[7:4])
    );

    beacon_group u_group2 (
        .clk_core    (clk_core),
        .rst_core_n  (rst_core_sync_n),
        .frame_start (frame_start[2]),
        .frame_swap  (frame_swap[2]),
        .hw_valid    (hw_valid[2]),
        .hw_target   (hw_target[2]),
        .hw_addr     (hw_addr[2]),
        .hw_data     (hw_data[2]),
        .psum_valid  (psum_valid[2]),
        .psum_data   (psum_data[2]),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (scan_in[11:8]),
        .scan_out    (scan_out[11:8])
    );

    beacon_group u_group3 (
        .clk_core    (clk_core),
        .rst_core_n  (rst_core_sync_n),
        .frame_start (frame_start[3]),
        .frame_swap  (frame_swap[3]),
        .hw_valid    (hw_valid[3]),
        .hw_target   (hw_target[3]),
        .hw_addr     (hw_addr[3]),
        .hw_data     (hw_data[3]),
        .psum_valid  (psum_valid[3]),
        .psum_data   (psum_data[3]),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (scan_in[15:12]),
        .scan_out    (scan_out[15:12])
    );

    // The top's own chains are stitched in layout
    assign scan_out[21:16] = 6'b000000;

    // ========================================================================
    // Summing crossbar
    // ========================================================================
    sum_crossbar u_crossbar (
        .clk_core     (clk_core),
        .rst_core_n   (rst_core_sync_n),
        .scan_en      (scan_en),
        .psum_valid   (psum_valid),
        .psum_data    (psum_data),
        .xp_valid     (xp_valid),
        .xp_write     (xp_write),
        .xp_group     (xp_group),
        .xp_channel   (xp_channel),
        .xp_wdata     (xp_wdata),
        .xp_read_data (xp_read_data),
        .dac_i        (dac_i),
        .dac_q        (dac_q),
        .dac_frame    (dac_frame)
    );

    assign dac0_i = dac_i[0];
    assign dac0_q = dac_q[0];
    assign dac0_frame = dac_frame[0];
    assign dac1_i = dac_i[1];
    assign dac1_q = dac_q[1];
    assign dac1_frame = dac_frame[1];
    assign dac2_i = dac_i[2];
    assign dac2_q = dac_q[2];
    assign dac2_frame = dac_frame[2];
    assign dac3_i = dac_i[3];
    assign dac3_q = dac_q[3];
    assign dac3_frame = dac_frame[3];

endmodule
