// ============================================================================
// host_stream_driver.sv : host stream sender and its word counter
// ============================================================================

module host_stream_driver
    import fayette_tb_pkg::*;
(
    input  logic        clk_host,
    input  logic        rst_host_n,
    input  logic        host_ready,
    output logic        host_valid,
    output logic [31:0] host_data
);

    initial begin
        host_valid = 1'b0;
        host_data  = '0;
    end

    // Drive between edges
    always @(negedge clk_host) begin
        if (host_queue.size() > 0 && !host_pause) begin
            host_valid = 1'b1;
            host_data  = host_queue[0];
        end
        else begin
            host_valid = 1'b0;
            host_data  = $urandom;
        end
    end

    // Transfer at the edge
    always @(posedge clk_host) begin
        if (host_valid && host_ready === 1'b1) begin
            if (host_queue.size() > 0)
                void'(host_queue.pop_front());
            host_accepted++;
            host_total++;
            host_last_accept = $realtime;
        end
    end

    // The sender's word counter restarts with the port's own
    always @(negedge rst_host_n)
        host_accepted = 0;

endmodule
