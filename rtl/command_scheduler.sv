// ============================================================================
// command_scheduler.sv : host write issue into partition windows
// ============================================================================

module command_scheduler (
    input  logic             clk_core,
    input  logic             rst_core_n,
    input  logic             scan_en,
    input  logic             flush,
    input  logic             command_valid,
    input  logic             command_arm,
    input  logic [1:0]       command_group,
    input  logic [2:0]       command_target,
    input  logic [7:0]       command_address,
    input  logic [63:0]      command_data,
    output logic             command_taken,
    input  logic             running,
    input  logic             issue_block,
    input  logic             path_window,
    input  logic             word_window,
    input  logic             swap_start,
    output logic             armed,
    output logic             holding,
    output logic [3:0]       hw_valid,
    output logic [3:0][2:0]  hw_target,
    output logic [3:0][7:0]  hw_addr,
    output logic [3:0][63:0] hw_data
);

    logic       path_target;
    logic       window_open;
    logic       issue;
    logic       arm_effect;
    logic [1:0] issue_history;

    // Issue rules
    assign path_target = command_target <= 3'd2;
    assign window_open = !running || (path_target ? path_window : word_window);
    assign issue = command_valid && !command_arm && !armed && !flush && !issue_block && window_open;

    // A write lands two cycles after it is at the partition port, so an ARM
    // waits until no write has been issued in the two cycles before.
    assign arm_effect = command_valid && command_arm && !armed && !flush && issue_history == 2'b00;
    assign command_taken = issue || arm_effect;

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            issue_history <= 2'b00;
        end else begin
            issue_history <= {issue_history[0], issue};
        end
    end

    // Armed swap
    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            armed <= 1'b0;
        end else if (arm_effect) begin
            armed <= 1'b1;
        end else if (swap_start) begin
            armed <= 1'b0;
        end
    end

    assign holding = armed && command_valid;

    // Write ports, one register set beside each partition
    for (genvar group = 0; group < 4; group++) begin : g_port
        logic        port_issue;
        logic        port_clk;
        logic [2:0]  target;
        logic [7:0]  address;
        logic [63:0] data;

        assign port_issue = issue && command_group == 2'(group);

        always_ff @(posedge clk_core or negedge rst_core_n) begin
            if (!rst_core_n) begin
                hw_valid[group] <= 1'b0;
            end else begin
                hw_valid[group] <= port_issue;
            end
        end

        clock_gate u_port_gate (
            .clk       (clk_core),
            .enable    (port_issue),
            .scan_en   (scan_en),
            .gated_clk (port_clk)
        );

        always_ff @(posedge port_clk) begin
            target  <= command_target;
            address <= command_address;
            data    <= command_data;
        end

        assign hw_target[group] = target;
        assign hw_addr[group] = address;
        assign hw_data[group] = data;
    end

endmodule
