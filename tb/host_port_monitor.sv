// ============================================================================
// host_port_monitor.sv : host_ready rules under every reset
// ============================================================================

module host_port_monitor
    import fayette_tb_pkg::*;
(
    input logic clk_host,
    input logic rst_host_n,
    input logic rst_core_n,
    input logic host_valid,
    input logic host_ready
);

    realtime last_edge       = -1.0;
    realtime host_reset_fall = -1.0;
    int      edges_in_core_reset   = 0;
    int      edges_after_core_reset = 99;
    int      edges_after_host_reset = 99;

    // Edge counts
    always @(posedge clk_host) begin
        last_edge = $realtime;
        if (rst_core_n === 1'b0)
            edges_in_core_reset++;
        if (edges_after_core_reset < 99)
            edges_after_core_reset++;
        if (edges_after_host_reset < 99)
            edges_after_host_reset++;
    end

    always @(negedge rst_core_n)
        edges_in_core_reset = 0;

    always @(posedge rst_core_n)
        edges_after_core_reset = 0;

    always @(negedge rst_host_n)
        host_reset_fall = $realtime;

    always @(posedge rst_host_n)
        edges_after_host_reset = 0;

    // Interface section 2.2: host_ready comes from a clk_host register that only
    // rst_host_n clears asynchronously.
    always @(host_ready) begin
        if (judging && $realtime != last_edge && $realtime != host_reset_fall)
            fail($sformatf("host_ready changed to %b between clk_host edges", host_ready));
    end

    // Interface section 2.1: host_ready falls at once with rst_host_n
    always @(negedge rst_host_n) begin
        #0.001;
        if (judging && host_ready !== 1'b0)
            fail("host_ready did not fall at once with rst_host_n");
    end

    // Reset rules, judged between edges
    always @(negedge clk_host) begin
        if (judging) begin
            if (rst_host_n === 1'b0 && host_ready !== 1'b0)
                fail("host_ready is not 0 while rst_host_n is asserted");
            if (rst_core_n === 1'b0 && edges_in_core_reset >= HOST_READY_FALL_CYCLES && host_ready !== 1'b0)
                fail($sformatf("host_ready is still %b %0d clk_host edges after rst_core_n fell", host_ready, edges_in_core_reset));
            if (rst_host_n === 1'b1 && edges_after_host_reset >= 1 && edges_after_host_reset <= SYNC_STAGES && host_ready !== 1'b0)
                fail($sformatf("host_ready rose %0d clk_host edges after rst_host_n, before its synchronizer released", edges_after_host_reset));
            if (rst_core_n === 1'b1 && edges_after_core_reset >= 1 && edges_after_core_reset <= SYNC_STAGES && host_ready !== 1'b0)
                fail($sformatf("host_ready rose %0d clk_host edges after rst_core_n, before its synchronizer released", edges_after_core_reset));
            if (rst_host_n === 1'b1 && rst_core_n === 1'b1 && $isunknown(host_ready))
                fail("host_ready is unknown");
        end
    end

endmodule
