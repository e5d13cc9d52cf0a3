// ============================================================================
// recovery_stage_check.sv : gated slot pipelines against ungated copies
// ============================================================================

`timescale 1ns/1ps

module recovery_stage_check
    import beacon_group_pkg::*;
(
    input logic                         clock,
    input logic                         reset_n,

    // Stage 0 sources
    input logic                         state_read,
    input logic [7:0]                   state_read_address,
    input logic [6:0]                   path_next,
    input logic [7:0]                   replay_next,
    input logic [9:0]                   frame_index_next,

    // Gated pipelines and their tokens
    input logic [SLOT_AGES-1:0]         slot_valid,
    input logic [SLOT_AGES-1:0]         slot_live,
    input logic [AGE_FETCH:0][7:0]      slot_address,
    input logic [AGE_STEP:0]            slot_write_back,
    input logic [AGE_STEP:0]            slot_step,
    input logic [AGE_ACCUMULATE:0][1:0] slot_satellite,
    input logic [AGE_ACCUMULATE:0]      slot_first,
    input logic [AGE_COPY:0]            slot_last,

    // Group enables
    input logic                         load_odd,
    input logic                         load_even
);

    string  scope;
    int     values_checked;
    int     stale_seen;
    int     groups_checked;
    int     odd_closed;
    int     even_closed;

    initial begin
        scope          = recovery_pkg::parent($sformatf("%m"));
        values_checked = recovery_pkg::register(scope, "stage_values", 1'b1);
        stale_seen     = recovery_pkg::register(scope, "stage_stale", 1'b1);
        groups_checked = recovery_pkg::register(scope, "stage_groups", 1'b1);
        odd_closed     = recovery_pkg::register(scope, "stage_odd_closed", 1'b0);
        even_closed    = recovery_pkg::register(scope, "stage_even_closed", 1'b0);
    end

    // ------------------------------------------------------------------------
    // Ungated pipelines
    // ------------------------------------------------------------------------
    // Written as the token pipeline of release 1.3 was, loading at every
    // clock edge
    logic [AGE_FETCH:0][7:0]      address;
    logic [AGE_STEP:0]            write_back;
    logic [AGE_STEP:0]            step;
    logic [AGE_ACCUMULATE:0][1:0] satellite;
    logic [AGE_ACCUMULATE:0]      first;
    logic [AGE_COPY:0]            last;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            address    <= '0;
            write_back <= '0;
            step       <= '0;
            satellite  <= '0;
            first      <= '0;
            last       <= '0;
        end else begin
            address    <= {address[AGE_FETCH-1:0], state_read_address};
            write_back <= {write_back[AGE_STEP-1:0], ({1'b0, path_next} >= replay_next)};
            step       <= {step[AGE_STEP-1:0], (frame_index_next == 10'd0)};
            satellite  <= {satellite[AGE_ACCUMULATE-1:0], path_next[1:0]};
            first      <= {first[AGE_ACCUMULATE-1:0], (path_next[6:2] == 5'd0)};
            last       <= {last[AGE_COPY-1:0], (path_next == 7'd127)};
        end
    end

    // ------------------------------------------------------------------------
    // Comparison at every valid age
    // ------------------------------------------------------------------------
    function automatic void compare(string name, int age, logic [7:0] gated, logic [7:0] ungated);
        if (slot_valid[age]) begin
            recovery_pkg::count[values_checked]++;
            if (gated !== ungated)
                recovery_pkg::fail(scope, "stages", $sformatf("%s at age %0d is %0h with its token valid, %0h ungated",
                                   name, age, gated, ungated));
        end else if (gated !== ungated) begin
            recovery_pkg::count[stale_seen]++;
        end
    endfunction

    // Group enables. A group that opens in extra cycles still loads correct
    // values, so only this comparison finds it.
    logic expected_even;
    logic expected_odd;

    always_comb begin
        expected_even = state_read;
        expected_odd  = 1'b0;
        for (int age = 1; age < SLOT_AGES; age++) begin
            if (age % 2 == 0)
                expected_even = expected_even | slot_live[age - 1];
            else
                expected_odd = expected_odd | slot_live[age - 1];
        end
    end

    always @(negedge clock) begin
        if (reset_n) begin
            recovery_pkg::count[groups_checked]++;
            if (load_even !== expected_even || load_odd !== expected_odd)
                recovery_pkg::fail(scope, "stage groups", $sformatf("even group enable %b and odd %b, %b and %b expected",
                                   load_even, load_odd, expected_even, expected_odd));

            for (int age = 0; age < SLOT_AGES; age++) begin
                if (age <= AGE_FETCH)
                    compare("slot_address", age, slot_address[age], address[age]);
                if (age <= AGE_STEP) begin
                    compare("slot_write_back", age, 8'(slot_write_back[age]), 8'(write_back[age]));
                    compare("slot_step", age, 8'(slot_step[age]), 8'(step[age]));
                end
                if (age <= AGE_ACCUMULATE) begin
                    compare("slot_satellite", age, 8'(slot_satellite[age]), 8'(satellite[age]));
                    compare("slot_first", age, 8'(slot_first[age]), 8'(first[age]));
                end
                if (age <= AGE_COPY)
                    compare("slot_last", age, 8'(slot_last[age]), 8'(last[age]));
            end

            // Cycles with tokens in flight in which a group stays closed
            if (slot_valid != '0) begin
                if (load_odd === 1'b0)
                    recovery_pkg::count[odd_closed]++;
                if (load_even === 1'b0)
                    recovery_pkg::count[even_closed]++;
            end
        end
    end

endmodule
