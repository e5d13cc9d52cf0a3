// ============================================================================
// register_bank.sv : clk_core registers and crosspoint bus
// ============================================================================

module register_bank (
    input  logic        clk_core,
    input  logic        rst_core_n,
    input  logic        scan_en,
    input  logic        request,
    input  logic [9:0]  access_address,
    input  logic        access_write,
    input  logic [15:0] access_wdata,
    output logic        acknowledge,
    output logic [31:0] response_data,
    output logic        response_error,
    input  logic        running,
    input  logic        armed,
    input  logic        active_bank,
    input  logic        holding,
    input  logic [31:0] epoch_count,
    input  logic [31:0] offgrid_count,
    input  logic [31:0] dropped_count,
    output logic        xp_valid,
    output logic        xp_write,
    output logic [1:0]  xp_group,
    output logic [1:0]  xp_channel,
    output logic [15:0] xp_wdata,
    input  logic [15:0] xp_read_data
);

    localparam logic [31:0] ID_VALUE = 32'h4642_5347;

    logic        request_sync;
    logic [1:0]  access_stage;
    logic        take;
    logic        crosspoint;
    logic        local_read;
    logic [31:0] local_value;
    logic        error;
    logic        response_clk;
    logic        bus_clk;

    sync_2ff u_request_sync (
        .clk   (clk_core),
        .rst_n (rst_core_n),
        .d     (request),
        .q     (request_sync)
    );

    // ========================================================================
    // Address decode
    // ========================================================================
    // XP_g_n sits at word 0x40 + 4g + n
    assign crosspoint = access_address[9:4] == 6'b000100;

    always_comb begin
        local_read = 1'b1;
        case (access_address)
            10'd0: local_value = ID_VALUE;
            10'd1: local_value = {28'd0, holding, active_bank, armed, running};
            10'd2: local_value = epoch_count;
            10'd3: local_value = offgrid_count;
            10'd4: local_value = dropped_count;
            default: begin
                local_value = 32'd0;
                local_read  = 1'b0;
            end
        endcase
    end

    // Only the crosspoints take writes
    assign error = access_write ? !crosspoint : !(crosspoint || local_read);

    // ========================================================================
    // Handshake
    // ========================================================================
    // The access data from clk_apb is held while the request is high. Every
    // access takes three cycles, the time a crosspoint read needs to return
    // from the east slices.
    assign take = request_sync && !acknowledge && access_stage == 2'b00;

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            access_stage <= 2'b00;
        end else begin
            access_stage <= {access_stage[0], take};
        end
    end

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            acknowledge <= 1'b0;
        end else if (access_stage[1]) begin
            acknowledge <= 1'b1;
        end else if (!request_sync) begin
            acknowledge <= 1'b0;
        end
    end

    // Local registers are read when the request is taken, crosspoints when
    // the slice returns them.
    clock_gate u_response_gate (
        .clk       (clk_core),
        .enable    (take || access_stage[1]),
        .scan_en   (scan_en),
        .gated_clk (response_clk)
    );

    always_ff @(posedge response_clk) begin
        if (take) begin
            response_data  <= error ? 32'd0 : local_value;
            response_error <= error;
        end else begin
            response_data  <= response_data | {16'd0, xp_read_data};
        end
    end

    // ========================================================================
    // Crosspoint bus
    // ========================================================================
    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            xp_valid <= 1'b0;
        end else begin
            xp_valid <= take && crosspoint;
        end
    end

    clock_gate u_bus_gate (
        .clk       (clk_core),
        .enable    (take && crosspoint),
        .scan_en   (scan_en),
        .gated_clk (bus_clk)
    );

    always_ff @(posedge bus_clk) begin
        xp_write   <= access_write;
        xp_group   <= access_address[3:2];
        xp_channel <= access_address[1:0];
        xp_wdata   <= access_wdata;
    end

endmodule
