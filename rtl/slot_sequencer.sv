// ============================================================================
// slot_sequencer.sv : frame counter, bank, replay limit and slot tokens
// ============================================================================

module slot_sequencer
    import beacon_group_pkg::*;
(
    input  logic                         clk,
    input  logic                         rst_n,
    input  logic                         frame_start,
    input  logic                         frame_swap,

    // Path-state accesses
    output logic                         bank_next,
    output logic                         state_read,
    output logic [7:0]                   state_read_address,
    output logic                         state_write,
    output logic [7:0]                   state_write_address,

    // Slot tokens by age
    output logic [SLOT_AGES-1:0]         slot_valid,
    output logic [SLOT_AGES-1:0]         slot_live,
    output logic [AGE_ACCUMULATE:0][1:0] slot_satellite,
    output logic [AGE_ACCUMULATE:0]      slot_first,
    output logic [AGE_COPY:0]            slot_last,
    output logic [4:0]                   line_beacon,
    output logic [4:0]                   step_beacon,
    output logic [4:0]                   fetch_beacon,
    output logic                         step
);

    logic                          running;
    logic [8:0]                    cycle;
    logic                          bank;
    logic [7:0]                    replay_limit;
    logic [9:0]                    frame_index;

    logic                          last_cycle;
    logic                          restart;
    logic                          cut;
    logic                          frame_end;
    logic                          running_next;
    logic [8:0]                    cycle_next;
    logic [7:0]                    written;
    logic [7:0]                    replay_next;
    logic [9:0]                    frame_index_next;
    logic [6:0]                    path_next;
    logic [SLOT_AGES-1:0]          kill;

    logic [AGE_FETCH:0][7:0]       slot_address;
    logic [AGE_STEP:0]             slot_write_back;
    logic [AGE_STEP:0]             slot_step;

    // Frame events
    assign last_cycle = cycle == 9'(LAST_CYCLE);
    assign restart    = frame_start & (running | frame_swap);
    assign cut        = frame_start & running & ~last_cycle;
    assign frame_end  = restart | (running & last_cycle);

    // Paths written back before a cut, W(e) with e the cut frame's last cycle
    assign written = (cycle < 9'd3) ? 8'd0 : 8'((cycle - 9'd1) >> 1);

    // Next frame state
    always_comb begin
        running_next     = running | restart;
        bank_next        = bank ^ (restart & frame_swap);
        cycle_next       = cycle;
        replay_next      = replay_limit;
        frame_index_next = frame_index;

        // Frame cycle
        if (frame_end) begin
            cycle_next = 9'd0;
        end else if (running) begin
            cycle_next = cycle + 9'd1;
        end

        // Replay limit, kept and raised by a cut that does not swap
        if (frame_end) begin
            replay_next = 8'd0;
        end
        if (cut && !frame_swap) begin
            replay_next = (written > replay_limit) ? written : replay_limit;
        end

        // Frame index since the last frame start
        if (restart) begin
            frame_index_next = 10'd0;
        end else if (running && last_cycle) begin
            frame_index_next = frame_index + 10'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running      <= 1'b0;
            cycle        <= '0;
            bank         <= 1'b0;
            replay_limit <= '0;
            frame_index  <= '0;
        end else begin
            running      <= running_next;
            cycle        <= cycle_next;
            bank         <= bank_next;
            replay_limit <= replay_next;
            frame_index  <= frame_index_next;
        end
    end

    // Path-state read in even cycles 0 to 254
    assign path_next          = cycle_next[7:1];
    assign state_read         = running_next & ~cycle_next[0] & (cycle_next <= 9'(LAST_READ));
    assign state_read_address = {bank_next, path_next};

    // A cut in cycle x cancels every token of its frame, the ones no older than x
    for (genvar age = 0; age < SLOT_AGES; age++) begin : g_kill
        assign kill[age] = cut & (cycle >= 9'(age));
    end

    assign slot_live = slot_valid & ~kill;

    // Token pipeline
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_valid      <= '0;
            slot_address    <= '0;
            slot_write_back <= '0;
            slot_step       <= '0;
            slot_satellite  <= '0;
            slot_first      <= '0;
            slot_last       <= '0;
        end else begin
            slot_valid      <= {slot_live[SLOT_AGES-2:0], state_read};
            slot_address    <= {slot_address[AGE_FETCH-1:0], state_read_address};
            slot_write_back <= {slot_write_back[AGE_STEP-1:0], ({1'b0, path_next} >= replay_next)};
            slot_step       <= {slot_step[AGE_STEP-1:0], (frame_index_next == 10'd0)};
            slot_satellite  <= {slot_satellite[AGE_ACCUMULATE-1:0], path_next[1:0]};
            slot_first      <= {slot_first[AGE_ACCUMULATE-1:0], (path_next[6:2] == 5'd0)};
            slot_last       <= {slot_last[AGE_COPY-1:0], (path_next == 7'd127)};
        end
    end

    // Write-back in cycle 2s + 3, and the beacons of the later requests
    assign state_write         = slot_live[AGE_STEP] & slot_write_back[AGE_STEP];
    assign state_write_address = slot_address[AGE_STEP];
    assign step                = slot_step[AGE_STEP];
    assign line_beacon         = slot_address[AGE_LINE][6:2];
    assign step_beacon         = slot_address[AGE_STEP][6:2];
    assign fetch_beacon        = slot_address[AGE_FETCH][6:2];

endmodule
