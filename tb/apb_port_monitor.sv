// ============================================================================
// apb_port_monitor.sv : APB response rules under reset
// ============================================================================

module apb_port_monitor
    import fayette_tb_pkg::*;
(
    input logic clk_apb,
    input logic rst_apb_n,
    input logic apb_pready,
    input logic apb_pslverr
);

    realtime last_edge      = -1.0;
    realtime apb_reset_fall = -1.0;
    int      edges_after_reset = 99;

    always @(posedge clk_apb) begin
        last_edge = $realtime;
        if (edges_after_reset < 99)
            edges_after_reset++;
    end

    always @(negedge rst_apb_n)
        apb_reset_fall = $realtime;

    always @(posedge rst_apb_n)
        edges_after_reset = 0;

    // Interface section 2.2: apb_pready and apb_pslverr come from clk_apb registers, and
    // a core reset reaches them through a synchronizer.
    always @(apb_pready or apb_pslverr) begin
        if (judging && $realtime != last_edge && $realtime != apb_reset_fall)
            fail($sformatf("apb_pready or apb_pslverr changed between clk_apb edges (%b %b)", apb_pready, apb_pslverr));
    end

    // Interface section 2.1: no transfer is accepted while the slave is in reset
    always @(negedge rst_apb_n) begin
        #0.001;
        if (judging && apb_pready !== 1'b0)
            fail("apb_pready is not 0 once rst_apb_n is asserted");
    end

    always @(negedge clk_apb) begin
        if (judging) begin
            if (rst_apb_n === 1'b0 && apb_pready !== 1'b0)
                fail("apb_pready is not 0 while rst_apb_n is asserted");
            if (rst_apb_n === 1'b1 && edges_after_reset >= 1 && edges_after_reset <= SYNC_STAGES && apb_pready !== 1'b0)
                fail($sformatf("apb_pready rose %0d clk_apb edges after rst_apb_n, before its synchronizer released", edges_after_reset));
            if (rst_apb_n === 1'b1 && $isunknown({apb_pready, apb_pslverr}))
                fail("apb_pready or apb_pslverr is unknown");
        end
    end

endmodule
