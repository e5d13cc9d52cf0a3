// ============================================================================
// apb_slave.sv : APB slave and request side of the handshake
// ============================================================================

module apb_slave (
    input  logic        clk_apb,
    input  logic        rst_apb_n,
    input  logic        rst_core_port_n,
    input  logic        scan_en,
    input  logic        apb_psel,
    input  logic        apb_penable,
    input  logic        apb_pwrite,
    input  logic [11:2] apb_paddr,
    input  logic [15:0] apb_pwdata,
    output logic [31:0] apb_prdata,
    output logic        apb_pready,
    output logic        apb_pslverr,
    output logic        request,
    output logic [9:0]  access_address,
    output logic        access_write,
    output logic [15:0] access_wdata,
    input  logic        acknowledge,
    input  logic [31:0] response_data,
    input  logic        response_error
);

    logic core_active;
    logic acknowledge_sync;
    logic pending;
    logic start;
    logic refuse;
    logic finish;
    logic access_clk;
    logic prdata_clk;
    logic [1:0] settle;

    // ========================================================================
    // Synchronizers
    // ========================================================================
    sync_2ff u_core_active_sync (
        .clk   (clk_apb),
        .rst_n (rst_apb_n),
        .d     (rst_core_port_n),
        .q     (core_active)
    );

    sync_2ff u_acknowledge_sync (
        .clk   (clk_apb),
        .rst_n (rst_apb_n),
        .d     (acknowledge),
        .q     (acknowledge_sync)
    );

    // ========================================================================
    // Access capture
    // ========================================================================
    // The held fields have no reset, so an APB reset cannot change them while
    // clk_core may be sampling them, and a write in flight lands whole or not
    // at all.
    // An access may already be in its access phase when the APB reset ends,
    // so it starts on any selected cycle that is not completing. The core's
    // reset state is known two cycles after an APB reset ends, once it has
    // passed its synchronizer, and no access starts before.
    always_ff @(posedge clk_apb or negedge rst_apb_n) begin
        if (!rst_apb_n) begin
            settle <= 2'b00;
        end else begin
            settle <= {settle[0], 1'b1};
        end
    end

    assign start = apb_psel && !pending && !apb_pready && settle[1];

    clock_gate u_access_gate (
        .clk       (clk_apb),
        .enable    (start),
        .scan_en   (scan_en),
        .gated_clk (access_clk)
    );

    always_ff @(posedge access_clk) begin
        access_address <= apb_paddr;
        access_write   <= apb_pwrite;
        access_wdata   <= apb_pwdata;
    end

    // ========================================================================
    // Four-phase request
    // ========================================================================
    // While clk_core is in reset an access completes at once, or as soon as
    // the reset is seen, with an error.
    assign refuse = !core_active && (start || pending);
    assign finish = pending && core_active && request && acknowledge_sync;

    always_ff @(posedge clk_apb or negedge rst_apb_n) begin
        if (!rst_apb_n) begin
            pending <= 1'b0;
            request <= 1'b0;
        end else if (refuse || finish) begin
            pending <= 1'b0;
            request <= 1'b0;
        end else if (start) begin
            pending <= 1'b1;
        end else if (pending && !request && !acknowledge_sync) begin
            request <= 1'b1;
        end
    end

    // ========================================================================
    // Completion
    // ========================================================================
    always_ff @(posedge clk_apb or negedge rst_apb_n) begin
        if (!rst_apb_n) begin
            apb_pready  <= 1'b0;
            apb_pslverr <= 1'b0;
        end else if (refuse) begin
            apb_pready  <= 1'b1;
            apb_pslverr <= 1'b1;
        end else if (finish) begin
            apb_pready  <= 1'b1;
            apb_pslverr <= response_error;
        end else begin
            apb_pready  <= 1'b0;
            apb_pslverr <= 1'b0;
        end
    end

    // The gate is open during reset, so the reset also reaches the read data
    // at a clock edge when a simulation starts with the reset already low.
    clock_gate u_prdata_gate (
        .clk       (clk_apb),
        .enable    (refuse || finish || !rst_apb_n),
        .scan_en   (scan_en),
        .gated_clk (prdata_clk)
    );

    always_ff @(posedge prdata_clk or negedge rst_apb_n) begin
        if (!rst_apb_n) begin
            apb_prdata <= 32'd0;
        end else if (refuse) begin
            apb_prdata <= 32'd0;
        end else begin
            apb_prdata <= response_data;
        end
    end

endmodule
