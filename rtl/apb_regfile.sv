// ============================================================================
// apb_regfile.sv : APB register file across clk_apb and clk_core
// ============================================================================

module apb_regfile (
    input  logic        clk_apb,
    input  logic        rst_apb_n,
    input  logic        clk_core,
    input  logic        rst_core_n,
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

    logic        request;
    logic [9:0]  access_address;
    logic        access_write;
    logic [15:0] access_wdata;
    logic        acknowledge;
    logic [31:0] response_data;
    logic        response_error;

    apb_slave u_slave (
        .clk_apb         (clk_apb),
        .rst_apb_n       (rst_apb_n),
        .rst_core_port_n (rst_core_port_n),
        .scan_en         (scan_en),
        .apb_psel        (apb_psel),
        .apb_penable     (apb_penable),
        .apb_pwrite      (apb_pwrite),
        .apb_paddr       (apb_paddr),
        .apb_pwdata      (apb_pwdata),
        .apb_prdata      (apb_prdata),
        .apb_pready      (apb_pready),
        .apb_pslverr     (apb_pslverr),
        .request         (request),
        .access_address  (access_address),
        .access_write    (access_write),
        .access_wdata    (access_wdata),
        .acknowledge     (acknowledge),
        .response_data   (response_data),
        .response_error  (response_error)
    );

    register_bank u_registers (
        .clk_core       (clk_core),
        .rst_core_n     (rst_core_n),
        .scan_en        (scan_en),
        .request        (request),
        .access_address (access_address),
        .access_write   (access_write),
        .access_wdata   (access_wdata),
        .acknowledge    (acknowledge),
        .response_data  (response_data),
        .response_error (response_error),
        .running        (running),
        .armed          (armed),
        .active_bank    (active_bank),
        .holding        (holding),
        .epoch_count    (epoch_count),
        .offgrid_count  (offgrid_count),
        .dropped_count  (dropped_count),
        .xp_valid       (xp_valid),
        .xp_write       (xp_write),
        .xp_group       (xp_group),
        .xp_channel     (xp_channel),
        .xp_wdata       (xp_wdata),
        .xp_read_data   (xp_read_data)
    );

endmodule
