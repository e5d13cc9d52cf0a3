// ============================================================================
// trajectory_stepper.sv : second-order stepping of delay, phase and gain
// ============================================================================

module trajectory_stepper
    import beacon_group_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        line_load,
    input  logic        slot_load,

    // Path-state line as read
    input  logic [63:0] word0_in,
    input  logic [63:0] word1_in,
    input  logic [63:0] word2_in,

    input  logic        step,
    input  logic        oqpsk,

    // Stepped line for the write-back
    output logic [63:0] word0_out,
    output logic [63:0] word1_out,
    output logic [63:0] word2_out,

    // Values read for the slot's sample
    output logic [39:0] code_phase,
    output logic [9:0]  carrier_phase,
    output logic [11:0] gain
);

    logic [39:0]  delay;
    logic [17:0]  delay_rate;
    logic [5:0]   delay_accel;
    logic [31:0]  phase;
    logic [29:0]  phase_rate;
    logic [13:0]  phase_accel;
    logic [27:0]  amplitude;
    logic [15:0]  amplitude_rate;
    logic [5:0]   amplitude_accel;

    logic [39:0]  nominal_rate;
    logic [39:0]  delay_next;
    logic [17:0]  delay_rate_next;
    logic [31:0]  phase_next;
    logic [29:0]  phase_rate_next;
    logic [27:0]  amplitude_next;
    logic [15:0]  amplitude_rate_next;

    // Line fields straight from the macros, less the zero bits of word 1
    slot_register #(
        .WIDTH (190)
    ) u_line (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .load    (line_load),
        .d       ({word2_in, word1_in[61:0], word0_in}),
        .q       ({phase_accel, amplitude_accel, amplitude_rate, amplitude, phase_rate, phase, delay_accel, delay_rate, delay})
    );

    // Stepping, every sum wraps at its field width
    assign nominal_rate = oqpsk ? NOMINAL_RATE_OQPSK : NOMINAL_RATE_BIPHASE;

    assign delay_next          = delay + nominal_rate + {{30{delay_rate[17]}}, delay_rate[17:8]};
    assign delay_rate_next     = delay_rate + (step ? {{12{delay_accel[5]}}, delay_accel} : 18'd0);
    assign phase_next          = phase + {{4{phase_rate[29]}}, phase_rate[29:2]};
    assign phase_rate_next     = phase_rate + (step ? {{16{phase_accel[13]}}, phase_accel} : 30'd0);
    assign amplitude_next      = amplitude + {{20{amplitude_rate[15]}}, amplitude_rate[15:8]};
    assign amplitude_rate_next = amplitude_rate + (step ? {{10{amplitude_accel[5]}}, amplitude_accel} : 16'd0);

    assign word0_out = {delay_accel, delay_rate_next, delay_next};
    assign word1_out = {2'b00, phase_rate_next, phase_next};
    assign word2_out = {phase_accel, amplitude_accel, amplitude_rate_next, amplitude_next};

    // Sample values
    assign code_phase = delay;

    slot_register #(
        .WIDTH (22)
    ) u_slot (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .load    (slot_load),
        .d       ({phase[31:22], amplitude[27:16]}),
        .q       ({carrier_phase, gain})
    );

endmodule
