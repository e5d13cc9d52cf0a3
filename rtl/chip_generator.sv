// ============================================================================
// chip_generator.sv : biphase-L and OQPSK chips from message and schedule
// ============================================================================

module chip_generator #(
    parameter int INTERP_SPAN = 4
) (
    input  logic                     clk,
    input  logic                     rst_n,
    input  logic                     scan_en,

    // Slot tokens
    input  logic                     step_load,
    input  logic                     step_live,
    input  logic                     fetch_live,
    input  logic                     low_load,
    input  logic                     high_load,
    input  logic                     chip_load,
    input  logic [4:0]               line_beacon,
    input  logic [4:0]               step_beacon,
    input  logic [4:0]               fetch_beacon,
    input  logic [39:0]              code_phase,

    // Mode of each beacon, kept beside schedule word 0
    input  logic                     mode_write,
    input  logic [4:0]               mode_write_beacon,
    input  logic                     mode_write_oqpsk,
    output logic                     step_oqpsk,

    // Message and schedule macros
    output logic                     message_read,
    output logic [7:0]               message_read_address,
    input  logic [31:0]              message_data,
    output logic                     schedule_read,
    output logic [7:0]               schedule_read_address,
    input  logic [31:0]              schedule_data,

    // Chips and phases of both branches
    output logic                     biphase,
    output logic [4:0]               phase_i,
    output logic [4:0]               phase_q,
    output logic [2*INTERP_SPAN-1:0] chips_i,
    output logic [2*INTERP_SPAN-1:0] chips_q
);

    logic [31:0]                   mode_table;
    logic                          same_beacon;

    logic [15:0]                   index_i_step;
    logic [15:0]                   index_q_step;
    logic [16:0]                   oldest_step;
    logic [15:0]                   window_step;
    logic [2:0]                    high_word_step;
    logic [4:0]                    phase_i_step;
    logic                          phase_q_top_step;

    logic                          oqpsk_fetch;
    logic [15:0]                   index_i_fetch;
    logic [15:0]                   index_q_fetch;
    logic [15:0]                   window_fetch;
    logic [2:0]                    high_word_fetch;
    logic [4:0]                    phase_i_fetch;
    logic                          phase_q_top_fetch;

    logic                          oqpsk;
    logic [15:0]                   index_i;
    logic [15:0]                   index_q;
    logic [15:0]                   window_start;
    logic [4:0]                    phase_i_chip;
    logic                          phase_q_top_chip;
    logic                          phase_q_top;
    logic [31:0]                   message_low;
    logic [31:0]                   message_high;
    logic                          enable;
    logic [8:0]                    length;
    logic [31:0]                   schedule_word1;

    logic [17:0]                   room;
    logic [63:0]                   window_source;
    logic [3:0]                    window_bits;
    logic [3:0]                    room_above;
    logic [1:0][2*INTERP_SPAN-1:0] chips;

    // The stepper needs the mode in the cycle of the schedule read's request,
    // before the macro returns word 0. A copy of every beacon's mode bit is
    // therefore written beside each host write of schedule word 0, and read
    // a cycle ahead with the write that lands at the same edge passed through.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mode_table <= '0;
        end else if (mode_write) begin
            mode_table[mode_write_beacon] <= mode_write_oqpsk;
        end
    end

    assign same_beacon = mode_write & (mode_write_beacon == line_beacon);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step_oqpsk <= 1'b0;
        end else begin
            step_oqpsk <= same_beacon ? mode_write_oqpsk : mode_table[line_beacon];
        end
    end

    // Chip indexes and phases, half a chip later on Q in OQPSK, which changes
    // only the top bit of the phase
    assign index_i_step     = code_phase[39:24];
    assign index_q_step     = step_oqpsk ? index_i_step - {15'd0, ~code_phase[23]} : index_i_step;
    assign phase_i_step     = code_phase[23:19];
    assign phase_q_top_step = step_oqpsk ^ code_phase[23];

    // Message window of the slot's oldest chip. Its four bits reach into the
    // next word when it starts past bit 28.
    assign oldest_step    = {index_q_step[15], index_q_step} - 17'(INTERP_SPAN - 1);
    assign window_step    = step_oqpsk ? {{6{oldest_step[16]}}, oldest_step[16:8], 1'b0} : oldest_step[16:1];
    assign high_word_step = window_step[7:5] + {2'b00, (window_step[4:0] > 5'd28)};

    slot_register #(
        .WIDTH (58)
    ) u_fetch (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .load    (step_load),
        .d       ({step_oqpsk, index_i_step, index_q_step, window_step, high_word_step, phase_i_step, phase_q_top_step}),
        .q       ({oqpsk_fetch, index_i_fetch, index_q_fetch, window_fetch, high_word_fetch, phase_i_fetch, phase_q_top_fetch})
    );

    // Reads of the window's first and last word, then schedule words 0 and 1
    assign message_read          = step_live | fetch_live;
    assign message_read_address  = step_live ? {step_beacon, window_step[7:5]} : {fetch_beacon, high_word_fetch};
    assign schedule_read         = step_live | fetch_live;
    assign schedule_read_address = step_live ? {step_beacon, 3'd0} : {fetch_beacon, 3'd1};

    // Read data straight from the macros
    slot_register #(
        .WIDTH (97)
    ) u_low (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .load    (low_load),
        .d       ({oqpsk_fetch, index_i_fetch, index_q_fetch, window_fetch, phase_i_fetch, phase_q_top_fetch,
                   message_data, schedule_data[31], schedule_data[8:0]}),
        .q       ({oqpsk, index_i, index_q, window_start, phase_i_chip, phase_q_top_chip,
                   message_low, enable, length})
    );

    slot_register #(
        .WIDTH (71)
    ) u_high (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .load    (high_load),
        .d       ({message_data, schedule_data, ~oqpsk, phase_i_chip, phase_q_top_chip}),
        .q       ({message_high, schedule_word1, biphase, phase_i, phase_q_top})
    );

    assign phase_q = {phase_q_top, phase_i[3:0]};

    // Message window of four bits from the window start on
    assign room          = {9'd0, length} - {{2{window_start[15]}}, window_start};
    assign window_source = {message_low, message_high};

    for (genvar bit_offset = 0; bit_offset < 4; bit_offset++) begin : g_window
        assign window_bits[bit_offset] = window_source[6'(63 - bit_offset) - {1'b0, window_start[4:0]}];
        assign room_above[bit_offset]  = ~room[17] & (room[16:0] > 17'(bit_offset));
    end

    // Chip k - i of each branch
    for (genvar branch = 0; branch < 2; branch++) begin : g_branch
        for (genvar tap = 0; tap < INTERP_SPAN; tap++) begin : g_tap
            logic [16:0] chip_index;
            logic [1:0]  bit_number;
            logic [1:0]  window_slot;
            logic        message_bit;
            logic        code_bit;
            logic        negative;
            logic        active;

            assign chip_index  = (branch == 0) ? {index_i[15], index_i} - 17'(tap) : {index_q[15], index_q} - 17'(tap);
            assign bit_number  = oqpsk ? {chip_index[8], 1'(branch)} : chip_index[2:1];
            assign window_slot = bit_number - window_start[1:0];
            assign message_bit = window_bits[window_slot];
            assign code_bit    = schedule_word1[{1'(branch), chip_index[3:0]}];

            if (branch == 0) begin : g_in_phase
                assign negative = oqpsk & (message_bit ^ code_bit);
            end else begin : g_quadrature
                assign negative = oqpsk ? (message_bit ^ code_bit) : ~(message_bit ^ chip_index[0]);
            end

            assign active = enable & ~chip_index[16] & room_above[window_slot];

            assign chips[branch][2*tap]   = active;
            assign chips[branch][2*tap+1] = active & negative;
        end
    end

    slot_register #(
        .WIDTH (4 * INTERP_SPAN)
    ) u_chips (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .load    (chip_load),
        .d       ({chips[1], chips[0]}),
        .q       ({chips_q, chips_i})
    );

endmodule
