// ============================================================================
// beacon_group.sv : partition of 32 beacons seen through four satellites
// ============================================================================

module beacon_group
    import beacon_group_pkg::*;
#(
    parameter int INTERP_SPAN = 6
) (
    input  logic         clk_core,
    input  logic         rst_core_n,

    input  logic         frame_start,
    input  logic         frame_swap,

    input  logic         hw_valid,
    input  logic [2:0]   hw_target,
    input  logic [7:0]   hw_addr,
    input  logic [63:0]  hw_data,

    output logic         psum_valid,
    output logic [159:0] psum_data,

    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [3:0]   scan_in,
    output logic [3:0]   scan_out
);

    localparam int STATE_WORDS     = 3;
    localparam int TARGET_MESSAGE  = 3;
    localparam int TARGET_SCHEDULE = 4;

    // ------------------------------------------------------------------------
    // West-edge input registers
    // ------------------------------------------------------------------------

    logic        frame_start_reg;
    logic        frame_swap_reg;
    logic        hw_valid_reg;
    logic [2:0]  hw_target_reg;
    logic [7:0]  hw_addr_reg;
    logic [63:0] hw_data_reg;

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            frame_start_reg <= 1'b0;
            frame_swap_reg  <= 1'b0;
            hw_valid_reg    <= 1'b0;
            hw_target_reg   <= '0;
            hw_addr_reg     <= '0;
            hw_data_reg     <= '0;
        end else begin
            frame_start_reg <= frame_start;
            frame_swap_reg  <= frame_swap;
            hw_valid_reg    <= hw_valid;
            hw_target_reg   <= hw_target;
            hw_addr_reg     <= hw_addr;
            hw_data_reg     <= hw_data;
        end
    end

    // ------------------------------------------------------------------------
    // Slot sequencer
    // ------------------------------------------------------------------------

    logic                         bank_next;
    logic                         state_read;
    logic [7:0]                   state_read_address;
    logic                         state_write;
    logic [7:0]                   state_write_address;
    logic [SLOT_AGES-1:0]         slot_valid;
    logic [SLOT_AGES-1:0]         slot_live;
    logic [AGE_ACCUMULATE:0][1:0] slot_satellite;
    logic [AGE_ACCUMULATE:0]      slot_first;
    logic [AGE_COPY:0]            slot_last;
    logic [4:0]                   line_beacon;
    logic [4:0]                   step_beacon;
    logic [4:0]                   fetch_beacon;
    logic                         step;

    slot_sequencer u_sequencer (
        .clk                 (clk_core),
        .rst_n               (rst_core_n),
        .frame_start         (frame_start_reg),
        .frame_swap          (frame_swap_reg),
        .bank_next           (bank_next),
        .state_read          (state_read),
        .state_read_address  (state_read_address),
        .state_write         (state_write),
        .state_write_address (state_write_address),
        .slot_valid          (slot_valid),
        .slot_live           (slot_live),
        .slot_satellite      (slot_satellite),
        .slot_first          (slot_first),
        .slot_last           (slot_last),
        .line_beacon         (line_beacon),
        .step_beacon         (step_beacon),
        .fetch_beacon        (fetch_beacon),
        .step                (step)
    );

    // ------------------------------------------------------------------------
    // Path-state macros
    // ------------------------------------------------------------------------

    logic [STATE_WORDS-1:0][63:0] state_dout;
    logic [STATE_WORDS-1:0][63:0] state_write_data;

    // A host write goes to the bank that is inactive when it lands
    for (genvar word = 0; word < STATE_WORDS; word++) begin : g_state
        logic        mem_enable;
        logic        mem_write;
        logic        mem_read;
        logic [7:0]  mem_address;
        logic [63:0] mem_data;

        memory_port #(
            .WIDTH (64)
        ) u_port (
            .clk           (clk_core),
            .rst_n         (rst_core_n),
            .scan_en       (scan_en),
            .test_mode     (test_mode),
            .read_request  (state_read),
            .read_address  (state_read_address),
            .write_request (state_write),
            .write_address (state_write_address),
            .write_data    (state_write_data[word]),
            .host_request  (hw_valid_reg & (hw_target_reg == 3'(word))),
            .host_address  ({~bank_next, hw_addr_reg[6:0]}),
            .host_data     (hw_data_reg),
            .host_accept   (),
            .mem_enable    (mem_enable),
            .mem_write     (mem_write),
            .mem_read      (mem_read),
            .mem_address   (mem_address),
            .mem_data      (mem_data)
        );

        sram_256x64 u_sram (
            .clk      (clk_core),
            .enable   (mem_enable),
            .write    (mem_write),
            .read     (mem_read),
            .address  (mem_address),
            .data_in  (mem_data),
            .data_out (state_dout[word])
        );
    end

    // ------------------------------------------------------------------------
    // Message and schedule macros
    // ------------------------------------------------------------------------

    logic        message_read;
    logic [7:0]  message_read_address;
    logic [31:0] message_dout;
    logic        message_enable;
    logic        message_write;
    logic        message_mem_read;
    logic [7:0]  message_address;
    logic [31:0] message_data;

    memory_port #(
        .WIDTH (32)
    ) u_message_port (
        .clk           (clk_core),
        .rst_n         (rst_core_n),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .read_request  (message_read),
        .read_address  (message_read_address),
        .write_request (1'b0),
        .write_address (8'd0),
        .write_data    (32'd0),
        .host_request  (hw_valid_reg & (hw_target_reg == 3'(TARGET_MESSAGE))),
        .host_address  (hw_addr_reg),
        .host_data     (hw_data_reg[31:0]),
        .host_accept   (),
        .mem_enable    (message_enable),
        .mem_write     (message_write),
        .mem_read      (message_mem_read),
        .mem_address   (message_address),
        .mem_data      (message_data)
    );

    sram_256x32 u_message_sram (
        .clk      (clk_core),
        .enable   (message_enable),
        .write    (message_write),
        .read     (message_mem_read),
        .address  (message_address),
        .data_in  (message_data),
        .data_out (message_dout)
    );

    logic        schedule_read;
    logic [7:0]  schedule_read_address;
    logic [31:0] schedule_dout;
    logic        schedule_enable;
    logic        schedule_write;
    logic        schedule_mem_read;
    logic [7:0]  schedule_address;
    logic [31:0] schedule_data;
    logic        schedule_accept;

    memory_port #(
        .WIDTH (32)
    ) u_schedule_port (
        .clk           (clk_core),
        .rst_n         (rst_core_n),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .read_request  (schedule_read),
        .read_address  (schedule_read_address),
        .write_request (1'b0),
        .write_address (8'd0),
        .write_data    (32'd0),
        .host_request  (hw_valid_reg & (hw_target_reg == 3'(TARGET_SCHEDULE))),
        .host_address  (hw_addr_reg),
        .host_data     (hw_data_reg[31:0]),
        .host_accept   (schedule_accept),
        .mem_enable    (schedule_enable),
        .mem_write     (schedule_write),
        .mem_read      (schedule_mem_read),
        .mem_address   (schedule_address),
        .mem_data      (schedule_data)
    );

    sram_256x32 u_schedule_sram (
        .clk      (clk_core),
        .enable   (schedule_enable),
        .write    (schedule_write),
        .read     (schedule_mem_read),
        .address  (schedule_address),
        .data_in  (schedule_data),
        .data_out (schedule_dout)
    );

    // ------------------------------------------------------------------------
    // Trajectory stepper
    // ------------------------------------------------------------------------

    logic        step_oqpsk;
    logic [39:0] code_phase;
    logic [9:0]  carrier_phase;
    logic [11:0] gain;

    trajectory_stepper u_stepper (
        .clk           (clk_core),
        .rst_n         (rst_core_n),
        .scan_en       (scan_en),
        .line_load     (slot_valid[AGE_LINE]),
        .slot_load     (slot_valid[AGE_STEP]),
        .word0_in      (state_dout[0]),
        .word1_in      (state_dout[1]),
        .word2_in      (state_dout[2]),
        .step          (step),
        .oqpsk         (step_oqpsk),
        .word0_out     (state_write_data[0]),
        .word1_out     (state_write_data[1]),
        .word2_out     (state_write_data[2]),
        .code_phase    (code_phase),
        .carrier_phase (carrier_phase),
        .gain          (gain)
    );

    // ------------------------------------------------------------------------
    // Chip generator
    // ------------------------------------------------------------------------

    logic                     biphase;
    logic [4:0]               phase_i;
    logic [4:0]               phase_q;
    logic [2*INTERP_SPAN-1:0] chips_i;
    logic [2*INTERP_SPAN-1:0] chips_q;

    chip_generator #(
        .INTERP_SPAN (INTERP_SPAN)
    ) u_chip_generator (
        .clk                   (clk_core),
        .rst_n                 (rst_core_n),
        .scan_en               (scan_en),
        .line_beacon           (line_beacon),
        .step_load             (slot_valid[AGE_STEP]),
        .step_live             (slot_live[AGE_STEP]),
        .fetch_live            (slot_live[AGE_FETCH]),
        .low_load              (slot_valid[AGE_LOW_WORD]),
        .high_load             (slot_valid[AGE_HIGH_WORD]),
        .chip_load             (slot_valid[AGE_CHIPS]),
        .step_beacon           (step_beacon),
        .fetch_beacon          (fetch_beacon),
        .code_phase            (code_phase),
        .mode_write            (schedule_accept & (hw_addr_reg[2:0] == 3'd0)),
        .mode_write_beacon     (hw_addr_reg[7:3]),
        .mode_write_oqpsk      (hw_data_reg[30]),
        .step_oqpsk            (step_oqpsk),
        .message_read          (message_read),
        .message_read_address  (message_read_address),
        .message_data          (message_dout),
        .schedule_read         (schedule_read),
        .schedule_read_address (schedule_read_address),
        .schedule_data         (schedule_dout),
        .biphase               (biphase),
        .phase_i               (phase_i),
        .phase_q               (phase_q),
        .chips_i               (chips_i),
        .chips_q               (chips_q)
    );

    // ------------------------------------------------------------------------
    // Pulse interpolator
    // ------------------------------------------------------------------------

    logic [12:0] sample;

    pulse_interpolator #(
        .INTERP_SPAN (INTERP_SPAN)
    ) u_interpolator (
        .clk               (clk_core),
        .rst_n             (rst_core_n),
        .coef_quadrature   (slot_valid[AGE_COEF+1]),
        .select_quadrature (slot_valid[AGE_SELECT+1]),
        .biphase           (biphase),
        .phase_i           (phase_i),
        .phase_q           (phase_q),
        .chips_i           (chips_i),
        .chips_q           (chips_q),
        .sample            (sample)
    );

    // ------------------------------------------------------------------------
    // Carrier rotator and gain stage
    // ------------------------------------------------------------------------

    logic [13:0] rotated_i;
    logic [13:0] rotated_q;
    logic [14:0] contribution;

    carrier_rotator u_rotator (
        .clk               (clk_core),
        .rst_n             (rst_core_n),
        .scan_en           (scan_en),
        .phase_load_early  (slot_valid[AGE_STEP+2]),
        .phase_load_middle (slot_valid[AGE_STEP+4]),
        .phase_load_late   (slot_valid[AGE_ROTATE-1]),
        .hold_load         (slot_valid[AGE_HOLD]),
        .result_load       (slot_valid[AGE_COMBINE]),
        .carrier_phase     (carrier_phase),
        .sample            (sample),
        .rotated_i         (rotated_i),
        .rotated_q         (rotated_q)
    );

    // The gain is carried once a slot until the gain multiplier takes it
    logic [5:0] gain_load;

    assign gain_load = {slot_valid[AGE_GAIN],
                        slot_valid[AGE_STEP+10],
                        slot_valid[AGE_STEP+8],
                        slot_valid[AGE_STEP+6],
                        slot_valid[AGE_STEP+4],
                        slot_valid[AGE_STEP+2]};

    gain_stage u_gain (
        .clk          (clk_core),
        .rst_n        (rst_core_n),
        .scan_en      (scan_en),
        .gain_load    (gain_load),
        .quadrature   (slot_valid[AGE_GAIN+1]),
        .gain         (gain),
        .rotated_i    (rotated_i),
        .rotated_q    (rotated_q),
        .contribution (contribution)
    );

    // ------------------------------------------------------------------------
    // Satellite accumulators
    // ------------------------------------------------------------------------

    satellite_accumulators u_accumulators (
        .clk          (clk_core),
        .rst_n        (rst_core_n),
        .scan_en      (scan_en),
        .add_i        (slot_valid[AGE_ACCUMULATE-1]),
        .add_q        (slot_valid[AGE_ACCUMULATE]),
        .satellite_i  (slot_satellite[AGE_ACCUMULATE-1]),
        .satellite_q  (slot_satellite[AGE_ACCUMULATE]),
        .first_i      (slot_first[AGE_ACCUMULATE-1]),
        .first_q      (slot_first[AGE_ACCUMULATE]),
        .copy         (slot_valid[AGE_COPY] & slot_last[AGE_COPY]),
        .contribution (contribution),
        .psum_valid   (psum_valid),
        .psum_data    (psum_data)
    );

    // ------------------------------------------------------------------------
    // Scan
    // ------------------------------------------------------------------------

    // Chains are stitched in layout, which drives scan_out from the last flops
    logic unused_scan;

    assign unused_scan = &{test_mode, scan_in};
    assign scan_out    = 4'd0;

endmodule
