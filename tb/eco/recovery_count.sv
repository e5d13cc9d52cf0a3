// ============================================================================
// recovery_count.sv : memory accesses and register loads of one partition
// ============================================================================

`timescale 1ns/1ps

module recovery_count
    import beacon_group_pkg::*;
(
    input logic                         clk,
    input logic                         rst_n,
    input logic                         hw_valid,

    // Sequencer
    input logic                         running,
    input logic                         frame_end,
    input logic                         cut,
    input logic [SLOT_AGES-1:0]         slot_valid,
    input logic [SLOT_AGES-1:0]         slot_live,
    input logic [SLOT_AGES-1:0]         kill,
    input logic                         state_read,
    input logic                         state_write,

    // Macro pins, path-state words 0 to 2, message and schedule
    input logic [4:0]                   mem_enable,
    input logic [4:0]                   mem_write,
    input logic [4:0]                   mem_read,
    input logic [4:0][7:0]              mem_address,

    // Requests at the ports
    input logic [4:0]                   host_write,
    input logic                         message_read,
    input logic [7:0]                   message_read_address,
    input logic                         message_write,
    input logic                         schedule_write,

    // Chip generator
    input logic [4:0]                   step_beacon,
    input logic [4:0]                   fetch_beacon,
    input logic                         oqpsk_fetch,
    input logic [15:0]                  window_fetch,
    input logic [2:0]                   high_word_fetch,
    input logic                         step_oqpsk,
    input logic [31:0]                  mode_table,

    // Interpolator coefficients
    input logic                         biphase,
    input logic [4:0]                   phase_i,
    input logic [4:0]                   phase_q,
    input logic                         coef_quadrature,
    input logic                         coef_same
);

    localparam int MACROS = 5;
    localparam int MESSAGE = 3;
    localparam int SCHEDULE = 4;

    // ------------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------------

    longint cycles;
    longint running_cycles;
    longint frames;
    longint cuts;
    longint hw_valid_cycles;

    // Macro pin states as sampled at each edge: enable, read, write
    longint pin_enable [MACROS];
    longint pin_read   [MACROS];
    longint pin_write  [MACROS];
    longint pin_state  [MACROS][8];
    longint enable_toggles [MACROS];
    longint read_toggles   [MACROS];
    longint host_writes    [MACROS];
    longint write_backs;
    longint state_reads;

    // Reads of the address that the macro read last, no write since
    longint repeat_reads [MACROS];
    logic   last_held    [MACROS];
    logic [7:0] last_address [MACROS];

    // Message reads
    longint message_low_reads;
    longint message_high_reads;
    longint message_high_unused;

    // Schedule reads
    longint word0_reads;
    longint word0_held;
    longint word1_reads;
    longint word1_biphase;
    longint word1_held;
    longint oqpsk_slots;
    longint biphase_slots;

    // Macro pins with the fixes: enable and read after each skip
    longint fixed_state  [2][8];
    longint fixed_enable_toggles [2];
    longint fixed_read_toggles   [2];
    logic   fixed_enable [2];
    logic   fixed_read   [2];
    logic   skip_late    [2];

    // Stage loads with the fixes
    longint odd_loads;
    longint even_loads;
    longint odd_age_loads;
    longint even_age_loads;
    longint trig_loads;
    longint word0_loads;
    longint word1_loads;

    // Dropped candidates
    longint coef_biphase_q;
    longint coef_phase_equal_q;
    longint coef_unchanged;
    longint token_cycles;
    longint token_window [4];

    // ------------------------------------------------------------------------
    // Emulated state of the fixes
    // ------------------------------------------------------------------------

    // Message repeat skip
    logic       repeat_held;
    logic [7:0] repeat_address;
    logic       message_skip;

    // Schedule words held
    logic       word0_valid;
    logic       word1_valid;
    logic [4:0] word0_beacon;
    logic [4:0] word1_beacon;
    logic       word0_hit;
    logic       word1_hit;
    logic       word0_fetch;
    logic       word1_fetch;
    logic       schedule_skip;
    logic [1:0] word0_pending;
    logic [1:0] word1_pending;
    logic       slot_cancel;

    // Sequencer stage groups
    logic [SLOT_AGES-1:0] stage_load;
    logic                 load_odd;
    logic                 load_even;
    logic                 load_odd_ages;
    logic                 load_even_ages;

    // Sine and cosine
    logic                 phase_steady;

    logic step_live;
    logic fetch_live;

    assign step_live  = slot_live[AGE_STEP];
    assign fetch_live = slot_live[AGE_FETCH];

    assign message_skip  = message_read & repeat_held & (repeat_address == message_read_address);

    assign slot_cancel   = |(slot_valid & kill);
    assign word0_hit     = word0_valid & (word0_beacon == step_beacon);
    assign word1_hit     = ~oqpsk_fetch | (word1_valid & (word1_beacon == fetch_beacon));
    assign word0_fetch   = step_live & ~word0_hit;
    assign word1_fetch   = ~step_live & fetch_live & ~word1_hit;
    assign schedule_skip = step_live ? word0_hit : (fetch_live & word1_hit);

    assign stage_load = {slot_live[SLOT_AGES-2:0], state_read};

    // Groups as the patch forms them (stage 0 with the odd ages), and by
    // the parity of the load cycle (stage 0 with the even ages)
    always_comb begin
        load_odd       = stage_load[0];
        load_even      = 1'b0;
        load_odd_ages  = 1'b0;
        load_even_ages = stage_load[0];
        for (int age = 1; age < SLOT_AGES; age++) begin
            if (age % 2 == 1) begin
                load_odd      = load_odd | stage_load[age];
                load_odd_ages = load_odd_ages | stage_load[age];
            end else begin
                load_even      = load_even | stage_load[age];
                load_even_ages = load_even_ages | stage_load[age];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Count at every edge
    // ------------------------------------------------------------------------

    initial begin
        cycles = 0;
        running_cycles = 0;
        frames = 0;
        cuts = 0;
        hw_valid_cycles = 0;
        write_backs = 0;
        state_reads = 0;
        message_low_reads = 0;
        message_high_reads = 0;
        message_high_unused = 0;
        word0_reads = 0;
        word0_held = 0;
        word1_reads = 0;
        word1_biphase = 0;
        word1_held = 0;
        oqpsk_slots = 0;
        biphase_slots = 0;
        odd_loads = 0;
        even_loads = 0;
        odd_age_loads = 0;
        even_age_loads = 0;
        trig_loads = 0;
        word0_loads = 0;
        word1_loads = 0;
        coef_biphase_q = 0;
        coef_phase_equal_q = 0;
        coef_unchanged = 0;
        token_cycles = 0;
        for (int window = 0; window < 4; window++) begin
            token_window[window] = 0;
        end
        for (int macro = 0; macro < MACROS; macro++) begin
            pin_enable[macro] = 0;
            pin_read[macro] = 0;
            pin_write[macro] = 0;
            enable_toggles[macro] = 0;
            read_toggles[macro] = 0;
            host_writes[macro] = 0;
            repeat_reads[macro] = 0;
            last_held[macro] = 1'b0;
            last_address[macro] = '0;
            for (int state = 0; state < 8; state++) begin
                pin_state[macro][state] = 0;
            end
        end
        for (int fixed = 0; fixed < 2; fixed++) begin
            fixed_enable_toggles[fixed] = 0;
            fixed_read_toggles[fixed] = 0;
            fixed_enable[fixed] = 1'b0;
            fixed_read[fixed] = 1'b0;
            skip_late[fixed] = 1'b0;
            for (int state = 0; state < 8; state++) begin
                fixed_state[fixed][state] = 0;
            end
        end
    end

    logic [4:0] enable_before;
    logic [4:0] read_before;

    initial begin
        enable_before = '0;
        read_before = '0;
    end

    always @(posedge clk) begin
        cycles++;
        hw_valid_cycles += hw_valid;

        // Macro pins as the macros sample them
        for (int macro = 0; macro < MACROS; macro++) begin
            pin_enable[macro] += mem_enable[macro];
            pin_read[macro]   += mem_enable[macro] & mem_read[macro];
            pin_write[macro]  += mem_enable[macro] & mem_write[macro];
            pin_state[macro][{mem_enable[macro], mem_write[macro], mem_read[macro]}]++;
            enable_toggles[macro] += mem_enable[macro] ^ enable_before[macro];
            read_toggles[macro]   += mem_read[macro] ^ read_before[macro];

            // A read of the last read's address with no write since
            if (mem_enable[macro] && mem_read[macro]) begin
                if (last_held[macro] && last_address[macro] == mem_address[macro]) begin
                    repeat_reads[macro]++;
                end
                last_held[macro]    = 1'b1;
                last_address[macro] = mem_address[macro];
            end else if (mem_enable[macro] && mem_write[macro]) begin
                last_held[macro] = 1'b0;
            end
        end
        enable_before = mem_enable;
        read_before   = mem_read;

        // Macro pins with the skips, a cycle after the request
        for (int fixed = 0; fixed < 2; fixed++) begin
            logic macro_enable;
            logic macro_read;
            macro_enable = mem_enable[MESSAGE + fixed] & ~skip_late[fixed];
            macro_read   = mem_read[MESSAGE + fixed] & ~skip_late[fixed];
            fixed_state[fixed][{macro_enable, mem_write[MESSAGE + fixed], macro_read}]++;
            fixed_enable_toggles[fixed] += macro_enable ^ fixed_enable[fixed];
            fixed_read_toggles[fixed]   += macro_read ^ fixed_read[fixed];
            fixed_enable[fixed] = macro_enable;
            fixed_read[fixed]   = macro_read;
        end
        skip_late[0] = message_skip;
        skip_late[1] = schedule_skip;

        if (rst_n) begin
            running_cycles += running;
            frames         += frame_end;
            cuts           += cut;

            // Requests
            state_reads += state_read;
            write_backs += state_write;
            for (int macro = 0; macro < MACROS; macro++) begin
                host_writes[macro] += host_write[macro];
            end

            // Message window words
            if (step_live) begin
                message_low_reads++;
            end else if (fetch_live) begin
                message_high_reads++;
                if (high_word_fetch == window_fetch[7:5]) begin
                    message_high_unused++;
                end
            end

            // Schedule words and the mode of each slot
            if (step_live) begin
                word0_reads++;
                word0_held += word0_hit;
                oqpsk_slots += step_oqpsk;
                biphase_slots += !step_oqpsk;
            end else if (fetch_live) begin
                word1_reads++;
                word1_biphase += !oqpsk_fetch;
                word1_held += oqpsk_fetch & word1_valid & (word1_beacon == fetch_beacon);
            end

            // Stage loads of the fixes
            odd_loads   += load_odd;
            even_loads  += load_even;
            odd_age_loads  += load_odd_ages;
            even_age_loads += load_even_ages;
            trig_loads  += !phase_steady;
            word0_loads += slot_valid[AGE_LOW_WORD] & word0_pending[1];
            word1_loads += slot_valid[AGE_HIGH_WORD] & word1_pending[1];

            // Coefficients loaded again in the Q half
            if (coef_quadrature) begin
                coef_biphase_q     += biphase;
                coef_phase_equal_q += (phase_q == phase_i);
            end
            coef_unchanged += coef_same;

            // Tokens in flight, whole pipeline and by stage window
            token_cycles    += |slot_valid;
            token_window[0] += |slot_valid[AGE_TREE+1:AGE_COEF];
            token_window[1] += |slot_valid[AGE_HOLD:AGE_ROTATE];
            token_window[2] += |slot_valid[AGE_ACCUMULATE:AGE_GAIN];
            token_window[3] += |slot_valid[AGE_ACCUMULATE:AGE_ACCUMULATE-1];
        end
    end

    // ------------------------------------------------------------------------
    // Emulated registers of the fixes
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            repeat_held    <= 1'b0;
            repeat_address <= '0;
        end else if (message_write) begin
            repeat_held <= 1'b0;
        end else if (message_read && !message_skip) begin
            repeat_held    <= 1'b1;
            repeat_address <= message_read_address;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word0_valid  <= 1'b0;
            word1_valid  <= 1'b0;
            word0_beacon <= '0;
            word1_beacon <= '0;
        end else if (slot_cancel || schedule_write) begin
            word0_valid <= 1'b0;
            word1_valid <= 1'b0;
        end else begin
            if (word0_fetch) begin
                word0_valid  <= 1'b1;
                word0_beacon <= step_beacon;
            end
            if (word1_fetch) begin
                word1_valid  <= 1'b1;
                word1_beacon <= fetch_beacon;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word0_pending <= '0;
            word1_pending <= '0;
            phase_steady  <= 1'b0;
        end else begin
            word0_pending <= {word0_pending[0], word0_fetch};
            word1_pending <= {word1_pending[0], word1_fetch};
            phase_steady  <= ~slot_valid[AGE_ROTATE-1];
        end
    end

    // ------------------------------------------------------------------------
    // Report
    // ------------------------------------------------------------------------

    string scope;

    initial begin
        scope = $sformatf("%m");
    end

    final begin
        $display("COUNT %s cycles %0d running %0d frames %0d cuts %0d hw_valid %0d",
                 scope, cycles, running_cycles, frames, cuts, hw_valid_cycles);
        for (int macro = 0; macro < MACROS; macro++) begin
            $display("COUNT %s macro %0d enable %0d read %0d write %0d host %0d repeat %0d enable_toggles %0d read_toggles %0d states %0d %0d %0d %0d %0d %0d %0d %0d",
                     scope, macro, pin_enable[macro], pin_read[macro], pin_write[macro], host_writes[macro],
                     repeat_reads[macro], enable_toggles[macro], read_toggles[macro],
                     pin_state[macro][0], pin_state[macro][1], pin_state[macro][2], pin_state[macro][3],
                     pin_state[macro][4], pin_state[macro][5], pin_state[macro][6], pin_state[macro][7]);
        end
        for (int fixed = 0; fixed < 2; fixed++) begin
            $display("COUNT %s fixed %0d enable_toggles %0d read_toggles %0d states %0d %0d %0d %0d %0d %0d %0d %0d",
                     scope, MESSAGE + fixed, fixed_enable_toggles[fixed], fixed_read_toggles[fixed],
                     fixed_state[fixed][0], fixed_state[fixed][1], fixed_state[fixed][2], fixed_state[fixed][3],
                     fixed_state[fixed][4], fixed_state[fixed][5], fixed_state[fixed][6], fixed_state[fixed][7]);
        end
        $display("COUNT %s state reads %0d write_backs %0d", scope, state_reads, write_backs);
        $display("COUNT %s message low %0d high %0d high_unused %0d", scope,
                 message_low_reads, message_high_reads, message_high_unused);
        $display("COUNT %s schedule word0 %0d word0_held %0d word1 %0d word1_biphase %0d word1_held %0d", scope,
                 word0_reads, word0_held, word1_reads, word1_biphase, word1_held);
        $display("COUNT %s slots oqpsk %0d biphase %0d modes %08x", scope, oqpsk_slots, biphase_slots, mode_table);
        $display("COUNT %s loads odd %0d even %0d odd_ages %0d even_ages %0d trig %0d word0 %0d word1 %0d", scope,
                 odd_loads, even_loads, odd_age_loads, even_age_loads, trig_loads, word0_loads, word1_loads);
        $display("COUNT %s coef biphase_q %0d phase_equal_q %0d unchanged %0d", scope,
                 coef_biphase_q, coef_phase_equal_q, coef_unchanged);
        $display("COUNT %s tokens any %0d interpolator %0d rotator %0d gain %0d accumulators %0d", scope,
                 token_cycles, token_window[0], token_window[1], token_window[2], token_window[3]);
    end

endmodule
