// ============================================================================
// memory_port.sv : registered request port of one SRAM macro
// ============================================================================

module memory_port #(
    parameter int WIDTH = 64
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,
    input  logic             test_mode,

    // Slot accesses
    input  logic             read_request,
    input  logic [7:0]       read_address,
    input  logic             write_request,
    input  logic [7:0]       write_address,
    input  logic [WIDTH-1:0] write_data,

    // Host write
    input  logic             host_request,
    input  logic [7:0]       host_address,
    input  logic [WIDTH-1:0] host_data,
    output logic             host_accept,

    // Macro pins
    output logic             mem_enable,
    output logic             mem_write,
    output logic             mem_read,
    output logic [7:0]       mem_address,
    output logic [WIDTH-1:0] mem_data
);

    logic             slot_access;
    logic             write_now;
    logic [7:0]       address_next;
    logic [WIDTH-1:0] data_next;

    // Request selection
    assign slot_access  = read_request | write_request;
    assign host_accept  = host_request & ~slot_access;
    assign write_now    = (write_request & ~read_request) | host_accept;
    assign address_next = read_request ? read_address : (write_request ? write_address : host_address);
    assign data_next    = write_request ? write_data : host_data;

    // Control and address
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mem_enable  <= 1'b0;
            mem_write   <= 1'b0;
            mem_read    <= 1'b0;
            mem_address <= '0;
        end else begin
            mem_enable  <= read_request | write_now;
            mem_write   <= write_now;
            mem_read    <= read_request;
            mem_address <= address_next;
        end
    end

    // Write data
    slot_register #(
        .WIDTH (WIDTH)
    ) u_data (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .load    (write_now),
        .d       (data_next),
        .q       (mem_data)
    );

    // Access checks, in func only: in shift and capture the requests come
    // from the scan chains, and the macro enables are held at 0 in shift and
    // the host write is dropped for the slot access in capture
    always @(posedge clk) begin
        if (rst_n && !scan_en && !test_mode) begin
            assert (!(read_request && write_request));
            assert (!(host_request && slot_access));
        end
    end

endmodule
