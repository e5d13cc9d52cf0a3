// ============================================================================
// fayette_tb.sv : self-checking top-level testbench of fayette_core
// ============================================================================

`timescale 1ns / 1ps

module fayette_tb;

    import fayette_tb_pkg::*;

    // ========================================================================
    // Clocks, resets and ports
    // ========================================================================

    real    core_period = CORE_PERIOD_NS;
    int     seed        = 1;
    string  test_name   = "workload";
    longint watchdog_us;

    logic clk_core   = 1'b0;
    logic clk_host   = 1'b0;
    logic clk_apb    = 1'b0;
    logic rst_core_n = 1'b1;
    logic rst_host_n = 1'b1;
    logic rst_apb_n  = 1'b1;

    logic        epoch_strobe = 1'b0;
    logic        host_valid;
    logic [31:0] host_data;
    logic        host_ready;
    logic        apb_psel    = 1'b0;
    logic        apb_penable = 1'b0;
    logic        apb_pwrite  = 1'b0;
    logic [11:0] apb_paddr   = '0;
    logic [31:0] apb_pwdata  = '0;
    logic [31:0] apb_prdata;
    logic        apb_pready;
    logic        apb_pslverr;
    logic [15:0] dac0_i;
    logic [15:0] dac0_q;
    logic        dac0_frame;
    logic [15:0] dac1_i;
    logic [15:0] dac1_q;
    logic        dac1_frame;
    logic [15:0] dac2_i;
    logic [15:0] dac2_q;
    logic        dac2_frame;
    logic [15:0] dac3_i;
    logic [15:0] dac3_q;
    logic        dac3_frame;
    logic [19:0] scan_out;

    real host_phase = 1.0;
    real apb_phase  = 1.0;
    bit  configured = 0;

    initial begin
        void'($value$plusargs("period_ns=%f", core_period));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("test=%s", test_name));
        // Run second_order plays 1,030 frames, 2.0 ms of clk_core
        watchdog_us = test_name == "second_order" ? 3000 : 1500;
        void'($value$plusargs("watchdog_us=%d", watchdog_us));
        void'($value$plusargs("cases=%s", cases_root));
        void'($value$plusargs("error_limit=%d", error_limit));
        void'($urandom(seed));
        host_phase = 1.3 + 0.7 * (seed % 11);
        apb_phase  = 2.9 + 1.1 * (seed % 13);
        configured = 1;
    end

    // The three clocks are mutually asynchronous, with phases that follow the seed
    initial begin
        wait (configured);
        forever begin
            #(core_period / 2.0);
            clk_core = !clk_core;
        end
    end

    initial begin
        wait (configured);
        #(host_phase);
        forever begin
            #(HOST_PERIOD_NS / 2.0);
            clk_host = !clk_host;
        end
    end

    initial begin
        wait (configured);
        #(apb_phase);
        forever begin
            #(APB_PERIOD_NS / 2.0);
            clk_apb = !clk_apb;
        end
    end

    always @(posedge clk_core)
        core_edge++;

    // ========================================================================
    // Design and bench parts
    // ========================================================================

    fayette_core dut (
        .clk_core     (clk_core),
        .rst_core_n   (rst_core_n),
        .epoch_strobe (epoch_strobe),
        .clk_host     (clk_host),
        .rst_host_n   (rst_host_n),
        .host_valid   (host_valid),
        .host_data    (host_data),
        .host_ready   (host_ready),
        .clk_apb      (clk_apb),
        .rst_apb_n    (rst_apb_n),
        .apb_psel     (apb_psel),
        .apb_penable  (apb_penable),
        .apb_pwrite   (apb_pwrite),
        .apb_paddr    (apb_paddr),
        .apb_pwdata   (apb_pwdata),
        .apb_prdata   (apb_prdata),
        .apb_pready   (apb_pready),
        .apb_pslverr  (apb_pslverr),
        .dac0_i       (dac0_i),
        .dac0_q       (dac0_q),
        .dac0_frame   (dac0_frame),
        .dac1_i       (dac1_i),
        .dac1_q       (dac1_q),
        .dac1_frame   (dac1_frame),
        .dac2_i       (dac2_i),
        .dac2_q       (dac2_q),
        .dac2_frame   (dac2_frame),
        .dac3_i       (dac3_i),
        .dac3_q       (dac3_q),
        .dac3_frame   (dac3_frame),
        .scan_en      (1'b0),
        .test_mode    (1'b0),
        .scan_in      (20'd0),
        .scan_out     (scan_out)
    );

    host_stream_driver u_host_driver (
        .clk_host   (clk_host),
        .rst_host_n (rst_host_n),
        .host_ready (host_ready),
        .host_valid (host_valid),
        .host_data  (host_data)
    );

    host_port_monitor u_host_monitor (
        .clk_host   (clk_host),
        .rst_host_n (rst_host_n),
        .rst_core_n (rst_core_n),
        .host_valid (host_valid),
        .host_ready (host_ready)
    );

    apb_port_monitor u_apb_monitor (
        .clk_apb     (clk_apb),
        .rst_apb_n   (rst_apb_n),
        .apb_pready  (apb_pready),
        .apb_pslverr (apb_pslverr)
    );

    dac_monitor u_dac_monitor (
        .clk_core   (clk_core),
        .rst_core_n (rst_core_n),
        .dac0_i     (dac0_i),
        .dac0_q     (dac0_q),
        .dac0_frame (dac0_frame),
        .dac1_i     (dac1_i),
        .dac1_q     (dac1_q),
        .dac1_frame (dac1_frame),
        .dac2_i     (dac2_i),
        .dac2_q     (dac2_q),
        .dac2_frame (dac2_frame),
        .dac3_i     (dac3_i),
        .dac3_q     (dac3_q),
        .dac3_frame (dac3_frame)
    );

    // ========================================================================
    // Verdict and watchdog
    // ========================================================================

    task automatic finish_bench();
        if (finished)
            return;
        finished = 1;
        if (error_count == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL: %0d errors", error_count);
        $finish;
    endtask

    task automatic give_up(string text);
        fail(text);
        finish_bench();
    endtask

    initial begin
        #1;
        #(watchdog_us * 1000.0);
        give_up($sformatf("watchdog: test %s still running after %0d us", test_name, watchdog_us));
    end

    // ========================================================================
    // Waiting
    // ========================================================================

    task automatic wait_core_edge(longint at_edge);
        while (core_edge < at_edge)
            @(negedge clk_core);
    endtask

    task automatic wait_core_cycles(int cycles);
        wait_core_edge(core_edge + cycles);
    endtask

    task automatic wait_host_drained(string what);
        longint limit = 40 * host_queue.size() + 20000;
        longint waited = 0;
        while (host_queue.size() > 0) begin
            @(negedge clk_host);
            waited++;
            if (waited > limit)
                give_up($sformatf("%s: the host stream stalled with %0d words left", what, host_queue.size()));
        end
    endtask

    task automatic wait_host_words(longint count, string what);
        longint waited = 0;
        while (host_accepted < count) begin
            @(negedge clk_host);
            waited++;
            if (waited > 20000)
                give_up($sformatf("%s: %0d of %0d host words taken", what, host_accepted, count));
        end
    endtask

    // Stalled: words waiting and host_ready low for a while. Behind a held
    // command the FIFO alone takes 16 words (interface section 4.1) before host_ready falls.
    task automatic wait_host_stall(longint base, string what);
        int low = 0;
        longint waited = 0;
        while (low < 32) begin
            @(negedge clk_host);
            low = (host_queue.size() > 0 && host_ready === 1'b0) ? low + 1 : 0;
            waited++;
            if (waited > 20000)
                give_up($sformatf("%s: the host stream never stalled", what));
        end
        if (host_accepted - base < FIFO_WORDS)
            fail($sformatf("%s: host_ready fell after %0d words, with room for %0d in the FIFO", what, host_accepted - base, FIFO_WORDS));
    endtask

    // ========================================================================
    // APB master
    // ========================================================================

    logic [31:0] apb_rdata     = '0;
    logic        apb_error     = 1'b0;
    bit          apb_done      = 0;
    int          apb_waits     = 0;
    realtime     apb_done_time = 0.0;

    task automatic apb_release_bus();
        apb_psel    = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite  = 1'b0;
        apb_paddr   = 12'($urandom);
        apb_pwdata  = $urandom;
    endtask

    // A master in the same reset domain drops its transfer with rst_apb_n
    always @(negedge rst_apb_n)
        apb_release_bus();

    // Setup phase from the next falling edge; completion is judged between edges
    task automatic apb_transfer(bit write, logic [11:0] address, logic [31:0] data);
        string kind = write ? "write" : "read";
        apb_done  = 0;
        apb_error = 1'b0;
        apb_rdata = '0;
        apb_waits = 0;
        @(negedge clk_apb);
        if (rst_apb_n !== 1'b1)
            return;
        apb_psel    = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite  = write;
        apb_paddr   = address;
        apb_pwdata  = write ? data : $urandom;
        @(negedge clk_apb);
        if (rst_apb_n !== 1'b1)
            return;
        apb_penable = 1'b1;
        while (apb_pready !== 1'b1) begin
            @(negedge clk_apb);
            if (rst_apb_n !== 1'b1)
                return;
            apb_waits++;
            if (apb_waits > APB_WAIT_LIMIT) begin
                fail($sformatf("APB %0s of %03h: no apb_pready after %0d cycles", kind, address, apb_waits));
                apb_release_bus();
                return;
            end
        end
        apb_rdata = apb_prdata;
        apb_error = apb_pslverr;
        @(posedge clk_apb);
        if (rst_apb_n !== 1'b1)
            return;
        apb_done      = 1;
        apb_done_time = $realtime;
        @(negedge clk_apb);
        if (rst_apb_n === 1'b1)
            apb_release_bus();
    endtask

    task automatic apb_write(logic [11:0] address, logic [31:0] data, bit error_expected = 0);
        apb_transfer(1, address, data);
        if (!apb_done)
            fail($sformatf("APB write of %08h to %03h did not complete", data, address));
        else if (apb_error !== error_expected)
            fail($sformatf("APB write of %08h to %03h: apb_pslverr is %b, %b expected", data, address, apb_error, error_expected));
    endtask

    task automatic apb_read(logic [11:0] address, output logic [31:0] data, input bit error_expected = 0);
        apb_transfer(0, address, '0);
        data = apb_rdata;
        if (!apb_done)
            fail($sformatf("APB read of %03h did not complete", address));
        else if (apb_error !== error_expected)
            fail($sformatf("APB read of %03h: apb_pslverr is %b, %b expected", address, apb_error, error_expected));
        else if (error_expected && apb_rdata !== '0)
            fail($sformatf("APB read of %03h with apb_pslverr returned %08h, not 0", address, apb_rdata));
    endtask

    task automatic apb_expect(logic [11:0] address, logic [31:0] expected, string what);
        logic [31:0] data;
        apb_read(address, data);
        if (apb_done && !apb_error && data !== expected)
            fail($sformatf("%s (%03h) reads %08h, %08h expected", what, address, data, expected));
    endtask

    function automatic logic [11:0] crosspoint_address(int group, int channel);
        return ADDR_CROSSPOINTS + 12'(16 * group + 4 * channel);
    endfunction

    // ========================================================================
    // STATUS and counters
    // ========================================================================

    // armed and holding: 1 or 0 to judge, -1 to leave unjudged
    task automatic check_status(int armed, int holding, string what);
        logic [31:0] status;
        longint      epoch_before = last_epoch;
        longint      issued       = core_edge;
        bit          settled;
        apb_read(ADDR_STATUS, status);
        if (!apb_done || apb_error)
            return;
        settled = last_epoch == epoch_before && (last_epoch < 0 || issued > last_epoch + 8);
        if (status[31:4] !== '0)
            fail($sformatf("%s: STATUS %08h has reserved bits set", what, status));
        if (armed >= 0 && status[STATUS_ARMED] !== armed[0])
            fail($sformatf("%s: STATUS.armed is %b, %0d expected", what, status[STATUS_ARMED], armed));
        if (holding >= 0 && status[STATUS_HOLDING] !== holding[0])
            fail($sformatf("%s: STATUS holding bit is %b, %0d expected", what, status[STATUS_HOLDING], holding));
        if (settled && status[STATUS_RUNNING] !== running)
            fail($sformatf("%s: STATUS.running is %b, %b expected", what, status[STATUS_RUNNING], running));
        if (settled && bank_known && status[STATUS_BANK] !== bank)
            fail($sformatf("%s: STATUS active bank is %b, %b expected", what, status[STATUS_BANK], bank));
    endtask

    task automatic check_counters(string what, longint dropped = -1);
        apb_expect(ADDR_EPOCH_COUNT, 32'(epoch_count), {what, ": EPOCH_COUNT"});
        apb_expect(ADDR_OFFGRID_COUNT, 32'(offgrid_count), {what, ": OFFGRID_COUNT"});
        if (dropped >= 0)
            apb_expect(ADDR_DROPPED_COUNT, 32'(dropped), {what, ": DROPPED_COUNT"});
    endtask

    task automatic wait_armed(string what);
        logic [31:0] status;
        for (int poll = 0; poll < 1000; poll++) begin
            apb_read(ADDR_STATUS, status);
            if (apb_done && status[STATUS_ARMED] === 1'b1)
                return;
            repeat (16) @(negedge clk_apb);
        end
        give_up($sformatf("%s: STATUS.armed never read 1", what));
    endtask

    // ========================================================================
    // Resets
    // ========================================================================

    // Reset ports never change at a clock edge, where the order of events would decide
    function automatic bit near_edge(real period, real phase);
        real half   = period / 2.0;
        real offset = $realtime - phase;
        real rest;
        if (offset < 0.0)
            return 0;
        rest = offset - $floor(offset / half) * half;
        return rest < 0.05 || half - rest < 0.05;
    endfunction

    task automatic clear_of_edges();
        while (near_edge(core_period, 0.0) || near_edge(HOST_PERIOD_NS, host_phase) || near_edge(APB_PERIOD_NS, apb_phase))
            #0.037;
    endtask

    task automatic set_core_reset(logic level);
        clear_of_edges();
        rst_core_n = level;
    endtask

    task automatic set_host_reset(logic level);
        clear_of_edges();
        rst_host_n = level;
    endtask

    task automatic set_apb_reset(logic level);
        clear_of_edges();
        rst_apb_n = level;
    endtask

    task automatic power_on();
        #1;
        set_core_reset(1'b0);
        set_host_reset(1'b0);
        set_apb_reset(1'b0);
        @(negedge clk_core);
        judging = 1;
        #(RESET_MIN_NS + 100.0);
        set_apb_reset(1'b1);
        #3.1;
        set_host_reset(1'b1);
        #5.3;
        set_core_reset(1'b1);
        for (int cycle = 0; host_ready !== 1'b1; cycle++) begin
            if (cycle > 16)
                give_up("host_ready did not rise after reset");
            @(negedge clk_host);
        end
        repeat (6) @(negedge clk_apb);
    endtask

    // With the stream running, the sender completes only the command that the reset cut
    task automatic core_reset_cutting_stream();
        realtime start;
        int      remainder;
        set_core_reset(1'b0);
        start = $realtime;
        while (host_ready !== 1'b0)
            @(negedge clk_host);
        @(negedge clk_host);
        remainder = int'((3 - host_accepted % 3) % 3);
        while (host_queue.size() > remainder)
            void'(host_queue.pop_back());
        #(start + RESET_MIN_NS - $realtime);
        set_core_reset(1'b1);
    endtask

    task automatic pulse_core_reset(real length = RESET_MIN_NS);
        set_core_reset(1'b0);
        #(length);
        set_core_reset(1'b1);
    endtask

    task automatic pulse_host_reset(real length = RESET_MIN_NS);
        set_host_reset(1'b0);
        #(length);
        set_host_reset(1'b1);
    endtask

    task automatic pulse_apb_reset(real length = RESET_MIN_NS);
        set_apb_reset(1'b0);
        #(length);
        set_apb_reset(1'b1);
    endtask

    // ========================================================================
    // Epochs
    // ========================================================================

    // epoch_strobe is 1 for the one cycle that ends at at_edge
    task automatic epoch_at(longint at_edge, int swap, int tag_case, int tag_epoch);
        if (core_edge >= at_edge - 1)
            give_up($sformatf("an epoch for edge %0d comes too late", at_edge));
        do
            @(negedge clk_core);
        while (core_edge < at_edge - 1);
        epoch_strobe = 1'b1;
        epoch_applied(at_edge, swap, tag_case, tag_epoch);
        @(negedge clk_core);
        epoch_strobe = 1'b0;
    endtask

    // Epochs two cycles apart, the closest that the strobe can give
    task automatic epoch_train(int count);
        for (int i = 0; i < count; i++) begin
            @(negedge clk_core);
            epoch_strobe = 1'b1;
            epoch_applied(core_edge + 1, 0, -1, 0);
            @(negedge clk_core);
            epoch_strobe = 1'b0;
        end
    endtask

    // First edge on the running frame grid, or off it by offset, far enough ahead for a STATUS read
    function automatic longint grid_edge(int offset);
        longint at_edge = last_epoch + offset;
        while (at_edge < core_edge + 2 * STATUS_LEAD)
            at_edge += FRAME_CYCLES;
        return at_edge;
    endfunction

    // STATUS read that must complete before the epoch, in parallel with it
    logic [31:0] epoch_status     = '0;
    bit          epoch_status_ok  = 0;

    task automatic read_status_before(longint at_edge);
        longint start = at_edge - STATUS_LEAD;
        epoch_status_ok = 0;
        wait_core_edge(start);
        apb_transfer(0, ADDR_STATUS, '0);
        epoch_status    = apb_rdata;
        epoch_status_ok = apb_done && apb_error === 1'b0 && core_edge < at_edge;
        if (apb_done && apb_error !== 1'b0)
            fail("STATUS read before an epoch returned apb_pslverr");
    endtask

    task automatic epoch_with_status(longint at_edge, int swap, int tag_case, int tag_epoch, string what);
        bit     judged      = 0;
        bit     was_running = running;
        bit     old_bank    = bank;
        bit     bank_sure   = bank_known;
        longint previous    = last_epoch;
        if (at_edge - core_edge >= STATUS_MIN_GAP) begin
            fork
                read_status_before(at_edge);
                epoch_at(at_edge, swap, tag_case, tag_epoch);
            join
            judged = epoch_status_ok;
        end
        else
            epoch_at(at_edge, swap, tag_case, tag_epoch);
        if (!judged) begin
            note($sformatf("%s: no STATUS read fitted before the epoch", what));
            return;
        end
        if (swap >= 0 && epoch_status[STATUS_ARMED] !== swap[0])
            fail($sformatf("%s: STATUS.armed read %b before the epoch, the model expects a swap of %0d",
                           what, epoch_status[STATUS_ARMED], swap));
        if (epoch_status[31:4] !== '0)
            fail($sformatf("%s: STATUS %08h has reserved bits set", what, epoch_status));
        if (previous < 0 || at_edge - STATUS_LEAD > previous + 8) begin
            if (epoch_status[STATUS_RUNNING] !== was_running)
                fail($sformatf("%s: STATUS.running read %b before the epoch, %b expected", what, epoch_status[STATUS_RUNNING], was_running));
            if (bank_sure && epoch_status[STATUS_BANK] !== old_bank)
                fail($sformatf("%s: STATUS active bank read %b before the epoch, %b expected", what, epoch_status[STATUS_BANK], old_bank));
        end
    endtask

    // ========================================================================
    // Cases
    // ========================================================================

    longint case_epoch_edge[$];

    task automatic open_case(string name);
        case_id++;
        case_end          = NEVER;
        pulse_checked     = 0;
        sample_mismatches = 0;
        case_epoch_edge.delete();
        if (!read_case(name))
            give_up($sformatf("case %s cannot be read", name));
    endtask

    // Crosspoints of the case; a used core first gets 0 in every other one
    task automatic apply_case_apb(bit clear_others);
        bit listed[16];
        for (int i = 0; i < 16; i++)
            listed[i] = 0;
        foreach (case_apb_addr[i])
            if (case_apb_addr[i] >= ADDR_CROSSPOINTS && case_apb_addr[i] < ADDR_CROSSPOINTS + 64)
                listed[(case_apb_addr[i] - ADDR_CROSSPOINTS) >> 2] = 1;
        if (clear_others)
            for (int i = 0; i < 16; i++)
                if (!listed[i])
                    apb_write(ADDR_CROSSPOINTS + 12'(4 * i), '0);
        foreach (case_apb_addr[i])
            apb_write(case_apb_addr[i], case_apb_data[i]);
    endtask

    task automatic load_case(bit clear_others);
        foreach (case_load[i])
            host_queue.push_back(case_load[i]);
        apply_case_apb(clear_others);
        wait_host_drained({"case ", case_name, " load"});
        wait_armed({"case ", case_name});
    endtask

    // first_done: the case's first epoch was applied already, at case_epoch_edge[0]
    task automatic run_events(bit first_done);
        int     epochs = first_done ? 1 : 0;
        longint at_edge;
        string  what;
        for (int i = first_done ? 1 : 0; i < event_kind.size(); i++) begin
            what = $sformatf("case %s epoch %0d", case_name, epochs);
            if (event_kind[i] == "epoch") begin
                if (epochs == 0)
                    at_edge = core_edge + STATUS_LEAD + 8;
                else
                    at_edge = case_epoch_edge[epochs - 1] + event_first[i];
                epoch_with_status(at_edge, int'(event_second[i]), case_id, epochs, what);
                case_epoch_edge.push_back(at_edge);
                epochs++;
            end
            else if (event_kind[i] == "load") begin
                if (read_words({cases_root, "/", case_name, "/", event_file[i]}))
                    foreach (file_words[w])
                        host_queue.push_back(file_words[w]);
                else
                    give_up($sformatf("case %s: %s cannot be read", case_name, event_file[i]));
            end
            else if (event_kind[i] == "apb")
                apb_write(12'(event_first[i]), 32'(event_second[i]));
            else if (event_kind[i] == "run") begin
                case_end = case_epoch_edge[epochs - 1] + event_first[i];
                wait_core_edge(case_end + 2);
            end
        end
        close_case();
    endtask

    task automatic close_case();
        int missing = 0;
        foreach (expected_seen[key]) begin
            if (!expected_seen[key]) begin
                missing++;
                if (missing <= 3)
                    fail($sformatf("case %s: the sample of epoch %0d frame %0d never appeared", case_name,
                                   int'(key >> SAMPLE_KEY_BITS), int'(key & ((64'd1 << SAMPLE_KEY_BITS) - 1))));
            end
        end
        $display("CASE %s: %0d samples checked, %0d mismatches, %0d missing", case_name, pulse_checked, sample_mismatches, missing);
    endtask

    task automatic run_case(string name, bit clear_others = 0);
        open_case(name);
        load_case(clear_others);
        run_events(0);
    endtask

    // ========================================================================
    // Stream contents
    // ========================================================================

    function automatic bit dropped_command(logic [31:0] head);
        return !(head[31:28] inside {OPCODE_WRITE, OPCODE_ARM}) || (head[31:28] == OPCODE_WRITE && head[25:23] > TARGET_SCHEDULE);
    endfunction

    function automatic int dropped_in(logic [31:0] words[$]);
        int count = 0;
        for (int i = 0; i + 2 < words.size(); i += 3)
            if (dropped_command(words[i]))
                count++;
        return count;
    endfunction

    // Index of the stream's last ARM header, or the stream's length
    function automatic int last_arm(logic [31:0] words[$]);
        for (int i = words.size() - 3; i >= 0; i -= 3)
            if (words[i][31:28] == OPCODE_ARM)
                return i;
        return words.size();
    endfunction

    // Schedule word 0 and message words that the case writes for beacons it enables
    logic [31:0] live_header[$];
    logic [31:0] live_data[$];

    function automatic void find_live_words();
        logic [31:0] head;
        live_header.delete();
        live_data.delete();
        for (int i = 0; i + 2 < case_load.size(); i += 3) begin
            head = case_load[i];
            if (head[31:28] == OPCODE_WRITE && head[25:23] == TARGET_SCHEDULE && head[2:0] == 3'd0 && case_load[i + 2][31]) begin
                for (int j = 0; j + 2 < case_load.size(); j += 3)
                    if (case_load[j][31:28] == OPCODE_WRITE && case_load[j][27:26] == head[27:26]
                        && case_load[j][25:23] == TARGET_MESSAGE && case_load[j][7:3] == head[7:3]) begin
                        live_header.push_back(case_load[j]);
                        live_data.push_back(case_load[j + 2]);
                    end
                live_header.push_back(head);
                live_data.push_back(case_load[i + 2]);
            end
        end
        if (live_header.size() == 0)
            fail($sformatf("case %s enables no beacon", case_name));
    endfunction

    // Commands that silence or garble the live beacons if they ever land
    logic [31:0] poison[$];

    function automatic void make_poison(int words);
        int i = 0;
        poison.delete();
        while (poison.size() < words) begin
            poison.push_back({OPCODE_WRITE, live_header[i % live_header.size()][27:0]});
            poison.push_back(~live_data[i % live_data.size()]);
            poison.push_back(live_header[i % live_header.size()][25:23] == TARGET_SCHEDULE ? 32'h0 : ~live_data[i % live_data.size()]);
            i++;
        end
        while (poison.size() > words)
            void'(poison.pop_back());
    endfunction

    function automatic int count_active_paths();
        bit          enabled[4][32];
        logic [2:0]  written[4][128];
        logic [15:0] crosspoint[4][4];
        logic [31:0] head;
        int          count = 0;
        bit          carried;
        for (int g = 0; g < 4; g++) begin
            for (int b = 0; b < 32; b++)
                enabled[g][b] = 0;
            for (int p = 0; p < 128; p++)
                written[g][p] = '0;
            for (int n = 0; n < 4; n++)
                crosspoint[g][n] = '0;
        end
        for (int i = 0; i + 2 < case_load.size(); i += 3) begin
            head = case_load[i];
            if (head[31:28] != OPCODE_WRITE)
                continue;
            if (head[25:23] <= 3'd2)
                written[head[27:26]][head[6:0]][head[25:23]] = 1'b1;
            else if (head[25:23] == TARGET_SCHEDULE && head[2:0] == 3'd0)
                enabled[head[27:26]][head[7:3]] = case_load[i + 2][31];
        end
        foreach (case_apb_addr[i])
            if (case_apb_addr[i] >= ADDR_CROSSPOINTS && case_apb_addr[i] < ADDR_CROSSPOINTS + 64)
                crosspoint[case_apb_addr[i][5:4]][case_apb_addr[i][3:2]] = case_apb_data[i][15:0];
        for (int g = 0; g < 4; g++)
            for (int p = 0; p < 128; p++) begin
                carried = 1;
                for (int n = 0; n < 4; n++)
                    carried &= crosspoint[g][n][4 * (p % 4) + 3];
                if (enabled[g][p / 4] && written[g][p] == 3'b111 && carried)
                    count++;
            end
        return count;
    endfunction

    // ========================================================================
    // Tests
    // ========================================================================

    // Once the case plays, its last beacon's words are written again with the
    // same values. They must land between frames, and its last path's state in
    // the inactive bank, so that no sample changes (sections 6.3 and 6.4).
    task automatic rewrite_while_running();
        logic [31:0] head;
        while (case_epoch_edge.size() == 0)
            @(negedge clk_core);
        for (int i = 0; i + 2 < case_load.size(); i += 3) begin
            head = case_load[i];
            if (head[31:28] == OPCODE_WRITE
                && ((head[25:23] inside {TARGET_MESSAGE, TARGET_SCHEDULE} && head[7:3] == 5'd31)
                    || (head[25:23] <= 3'd2 && head[6:0] == 7'd127)))
                push_command(head, case_load[i + 1], case_load[i + 2]);
        end
    endtask

    // Sustained run: sample rate, active paths and epoch latency
    task automatic test_workload();
        int     frame_cycles = 0;
        int     latency_min  = 1 << 30;
        int     latency_max  = -1;
        int     latency;
        int     active;
        longint key;
        power_on();
        recording = 1;
        open_case("workload");
        load_case(0);
        fork
            rewrite_while_running();
            run_events(0);
        join
        recording = 0;

        for (int i = 1; i < pulse_edge.size(); i++)
            if (pulse_edge[i] < case_end && pulse_edge[i] - pulse_edge[i - 1] > frame_cycles)
                frame_cycles = int'(pulse_edge[i] - pulse_edge[i - 1]);
        if (pulse_edge.size() < 2)
            fail("workload: fewer than two frames appeared");

        foreach (case_epoch_edge[k]) begin
            key = sample_key(k, 0);
            if (!expected_sample.exists(key))
                continue;
            latency = -1;
            foreach (pulse_edge[i])
                if (latency < 0 && pulse_edge[i] >= case_epoch_edge[k] && pulse_value[i] === expected_sample[key])
                    latency = int'(pulse_edge[i] - case_epoch_edge[k]);
            if (latency < 0)
                fail($sformatf("workload: the first sample of epoch %0d never appeared", k));
            latency_min = latency < latency_min ? latency : latency_min;
            latency_max = latency > latency_max ? latency : latency_max;
        end
        if (latency_max < 0)
            fail("workload: no epoch latency was measured");

        active = count_active_paths();
        if (active != meta_active_paths)
            fail($sformatf("workload: the stream drives %0d active paths on every channel, meta.txt gives %0d", active, meta_active_paths));
        if (sample_mismatches != 0 || pulse_checked != case_sample_count)
            active = 0;

        $display("FIGURE frame_cycles %0d", frame_cycles);
        $display("FIGURE active_paths %0d", active);
        $display("FIGURE epoch_latency_cycles %0d", latency_max);
        $display("FIGURE epoch_latency_spread_cycles %0d", latency_max - latency_min);
    endtask

    // A segment armed right after its last line, with an epoch about 1 us later
    task automatic arm_race();
        longint      at_edge;
        logic [31:0] status;
        bit          bank_before = bank;
        int          delay;
        bit          armed_read;
        bit          swapped;
        open_case("small");
        foreach (case_load[i])
            host_queue.push_back(case_load[i]);
        wait_host_drained("ARM race load");
        delay   = 110 + $urandom_range(0, 60);
        at_edge = core_edge + delay;
        fork
            read_status_before(at_edge);
            epoch_at(at_edge, -1, case_id, 0);
        join
        armed_read = epoch_status_ok && epoch_status[STATUS_ARMED] === 1'b1;
        wait_core_cycles(12);
        apb_read(ADDR_STATUS, status);
        swapped = status[STATUS_BANK] !== bank_before;
        swap_resolved(swapped);
        if (armed_read && !swapped)
            fail("ARM race: STATUS.armed read 1 before the epoch, yet the epoch kept the bank");
        if (status[STATUS_ARMED] === 1'b1 && swapped)
            fail("ARM race: the epoch swapped and STATUS.armed still reads 1");
        note($sformatf("ARM race: the epoch %0d cycles after the last word %0s", delay, swapped ? "swapped" : "kept the bank"));
        if (swapped) begin
            case_epoch_edge.push_back(at_edge);
            run_events(1);
        end
        else begin
            regimes[$].case_id = -1;
            wait_armed("ARM race, next epoch");
            run_events(0);
        end
    endtask

    // The live message and schedule words are garbled while idle, and restored
    // while the core plays, with a fresh segment behind an ARM. Every restoring
    // write must land between frames, or the swapped-in case will not match.
    task automatic restore_while_running();
        int arm;
        core_reset_cutting_stream();
        repeat (8) @(negedge clk_apb);
        open_case("small");
        find_live_words();
        make_poison(3 * live_header.size());
        arm = last_arm(case_load);
        for (int i = 0; i < arm; i++)
            host_queue.push_back(case_load[i]);
        foreach (poison[i])
            host_queue.push_back(poison[i]);
        for (int i = arm; i < case_load.size(); i++)
            host_queue.push_back(case_load[i]);
        apply_case_apb(0);
        wait_host_drained("garbled load");
        wait_armed("garbled load");
        epoch_with_status(core_edge + STATUS_LEAD + 8, 1, -1, 0, "garbled segment");

        for (int i = 0; i < live_header.size(); i++)
            push_command(live_header[i], 32'h0, live_data[i]);
        for (int i = 0; i + 2 < case_load.size(); i += 3)
            if (case_load[i][31:28] == OPCODE_WRITE && case_load[i][25:23] <= 3'd2)
                push_command(case_load[i], case_load[i + 1], case_load[i + 2]);
        push_command(header(OPCODE_ARM, 0, 0, 0), 32'h0, 32'h0);
        wait_host_drained("restoring writes");
        wait_armed("restoring writes");
        run_events(0);
    endtask

    // With every beacon disabled, a segment in mid-burst plays silence
    task automatic silent_segment();
        open_case("small");
        find_live_words();
        for (int i = 0; i < live_header.size(); i++)
            if (live_header[i][25:23] == TARGET_SCHEDULE)
                push_command(live_header[i], 32'h0, live_data[i] & 32'h7fff_ffff);
        for (int i = 0; i + 2 < case_load.size(); i += 3)
            if (case_load[i][31:28] == OPCODE_WRITE && case_load[i][25:23] <= 3'd2)
                push_command(case_load[i], case_load[i + 1], case_load[i + 2]);
        push_command(header(OPCODE_ARM, 0, 0, 0), 32'h0, 32'h0);
        wait_host_drained("silent segment");
        wait_armed("silent segment");
        epoch_with_status(core_edge + STATUS_LEAD + 8, 1, SILENT_CASE, 0, "silent segment");
        wait_core_cycles(EPOCH_LATENCY + 3 * FRAME_CYCLES);
    endtask

    task automatic test_swap();
        power_on();
        run_case("swap_midburst");
        core_reset_cutting_stream();
        repeat (8) @(negedge clk_apb);
        run_case("small");
        arm_race();
        restore_while_running();
        silent_segment();
    endtask

    task automatic test_epochs();
        longint at_edge;
        power_on();
        run_case("epoch_phase");
        check_counters("after case epoch_phase");
        check_status(-1, -1, "after case epoch_phase");

        // One epoch on the grid and one off it, no swap
        at_edge = grid_edge(0);
        epoch_with_status(at_edge, 0, -1, 0, "epoch on the grid");
        wait_core_cycles(40);
        check_counters("after an epoch on the grid");
        at_edge = grid_edge(77);
        epoch_with_status(at_edge, 0, -1, 0, "epoch off the grid");
        wait_core_cycles(40);
        check_counters("after an epoch off the grid");

        // Every epoch of a long train cuts a frame and counts
        epoch_train(COUNTER_RUN);
        wait_core_cycles(40);
        check_counters("after a train of epochs");
        check_status(0, 0, "after a train of epochs");
        wait_core_cycles(2 * FRAME_CYCLES + EPOCH_LATENCY);
    endtask

    // One case after power-on, or after a core reset that ends the case before
    task automatic test_plain(string name, bit first = 1);
        if (first)
            power_on();
        else begin
            core_reset_cutting_stream();
            repeat (8) @(negedge clk_apb);
        end
        check_status(0, 0, "after reset");
        check_counters("after reset", 0);
        run_case(name);
        check_status(0, -1, {"after case ", name});
        check_counters({"after case ", name});
    endtask

    // Host resets alone, with the idle core taking a stream and behind an ARM
    task automatic test_reset_host();
        int counts[6] = '{0, 1, 2, 15, 16, -1};
        power_on();
        open_case("small");
        find_live_words();

        // Cut after 4, 8 and 9 words with the stream held, then once in full
        // flow, and restart in the first cycle after
        for (int step = 0; step < 4; step++) begin
            int count = step == 3 ? 10 : 4 * (step + 1) - (step == 2 ? 3 : 0);
            host_queue.delete();
            for (int i = 0; i < case_load.size() && (step == 3 || i < count); i++)
                host_queue.push_back(case_load[i]);
            wait_host_words(count, "host reset while loading");
            if (step < 3)
                repeat (3) @(negedge clk_host);
            #($urandom_range(0, 9000) / 1000.0);
            set_host_reset(1'b0);
            host_queue.delete();
            make_poison(2);
            foreach (poison[i])
                host_queue.push_back(poison[i]);
            #(RESET_MIN_NS);
            host_queue.delete();
            if (step == 3)
                foreach (case_load[i])
                    host_queue.push_back(case_load[i]);
            set_host_reset(1'b1);
        end
        apply_case_apb(0);
        wait_host_drained("load after host resets");
        wait_armed("load after host resets");

        // Behind the ARM with 0, 1, 2, 15, 16 and as many words as fit
        foreach (counts[c]) begin
            longint base = host_accepted;
            make_poison(counts[c] < 0 ? 60 : counts[c]);
            foreach (poison[i])
                host_queue.push_back(poison[i]);
            if (counts[c] < 0)
                wait_host_stall(base, "stream behind an ARM");
            else
                wait_host_words(base + counts[c], "stream behind an ARM");
            repeat (6) @(negedge clk_host);
            #($urandom_range(0, 9000) / 1000.0);
            set_host_reset(1'b0);
            host_queue.delete();
            #(RESET_MIN_NS);
            if (c == $size(counts) - 1)
                for (int i = 0; i < live_header.size(); i++)
                    push_command(live_header[i], 32'h0, live_data[i]);
            set_host_reset(1'b1);
            repeat (4) @(negedge clk_apb);
            check_status(1, -1, $sformatf("after a host reset with %0d words behind the ARM", counts[c]));
        end

        // The core keeps playing through a host reset
        fork
            begin
                while (case_epoch_edge.size() == 0)
                    @(negedge clk_core);
                wait_core_edge(case_epoch_edge[0] + EPOCH_LATENCY + 100);
                pulse_host_reset();
            end
            run_events(0);
        join
        check_status(0, -1, "after host resets");
        check_counters("after host resets", dropped_in(case_load));
    endtask

    // Core resets alone, while playing and at each word position of a command
    task automatic test_reset_core();
        realtime reset_time;
        longint  stream_start;
        bit      waiting_error;
        bit      waiting_done;
        realtime waiting_time;
        power_on();
        run_case("small");

        // A waiting APB write, then accesses that start during the reset
        fork
            apb_transfer(1, crosspoint_address(3, 3), 32'h0000_5a5a);
            begin
                repeat ($urandom_range(1, 4)) @(negedge clk_apb);
                #($urandom_range(0, 19000) / 1000.0);
                set_core_reset(1'b0);
                reset_time = $realtime;
            end
        join
        waiting_done  = apb_done;
        waiting_error = apb_error;
        waiting_time  = apb_done_time;
        // The access may still meet an acknowledge already on its way back,
        // so only a completion after the synchronizer has acted must fail.
        if (!waiting_done)
            fail("an APB write waiting at the core reset did not complete");
        else if (waiting_time > reset_time + (SYNC_STAGES + 2) * APB_PERIOD_NS && waiting_error !== 1'b1)
            fail("an APB write waiting at the core reset completed late without apb_pslverr");
        while ($realtime < reset_time + (SYNC_STAGES + 1) * APB_PERIOD_NS)
            @(negedge clk_apb);
        apb_transfer(0, ADDR_ID, '0);
        if (!apb_done || apb_error !== 1'b1 || apb_waits > 1)
            fail($sformatf("an APB read during the core reset: done %0d, apb_pslverr %b after %0d wait cycles", apb_done, apb_error, apb_waits));
        apb_transfer(1, crosspoint_address(0, 0), 32'h0000_00ff);
        if (!apb_done || apb_error !== 1'b1 || apb_waits > 1)
            fail($sformatf("an APB write during the core reset: done %0d, apb_pslverr %b after %0d wait cycles", apb_done, apb_error, apb_waits));
        while ($realtime < reset_time + 2 * RESET_MIN_NS)
            #1;
        set_core_reset(1'b1);
        apb_transfer(1, crosspoint_address(1, 2), 32'h0000_0077);
        if (!apb_done)
            fail("an APB write in the first cycle after the core reset did not complete");
        waiting_error = apb_error;
        apb_expect(crosspoint_address(1, 2), waiting_error ? 32'h0 : 32'h77, "XP_1_2 written in the first cycle after a core reset");
        apb_expect(crosspoint_address(0, 0), 32'h0, "XP_0_0 written during a core reset");
        apb_expect(crosspoint_address(3, 3), 32'h0, "XP_3_3 written while a core reset came");
        apb_write(crosspoint_address(1, 2), 32'h0);
        check_status(0, 0, "after a core reset");
        check_counters("after a core reset", 0);

        // Cut in full flow, then with the stream held after each word
        // position, and complete the cut command after the reset. The last cut
        // leaves two words to drop ahead of the load that is compared.
        open_case("small");
        stream_start = host_accepted;
        for (int step = 0; step < 6; step++) begin
            bit     held  = step >= 3;
            int     count = held ? 11 + 4 * (step - 3) : 5 + 3 * step;
            longint taken;
            int     position;
            int     remainder;
            wait_host_words(stream_start, "remainder of a cut command");
            host_queue.delete();
            for (int i = 0; i < case_load.size() && (!held || i < count); i++)
                host_queue.push_back(case_load[i]);
            wait_host_words(stream_start + count, "core reset while loading");
            if (held)
                repeat (3) @(negedge clk_host);
            #($urandom_range(0, 9000) / 1000.0);
            set_core_reset(1'b0);
            reset_time = $realtime;
            while (host_ready !== 1'b0)
                @(negedge clk_host);
            @(negedge clk_host);

            // The sender completes the cut command, and the port must drop the rest
            taken     = host_accepted - stream_start;
            position  = int'(host_accepted % 3);
            remainder = (3 - position) % 3;
            note($sformatf("core reset after %0d words of the load, at word position %0d", taken, position));
            host_queue.delete();
            for (int i = 0; i < remainder; i++)
                host_queue.push_back(case_load[taken + i]);
            stream_start = host_accepted + remainder;
            while ($realtime < reset_time + RESET_MIN_NS)
                #0.5;
            set_core_reset(1'b1);

            apb_transfer(1, crosspoint_address(2, 1), 32'(step + 1));
            waiting_error = apb_error;
            apb_expect(crosspoint_address(2, 1), waiting_error ? 32'h0 : 32'(step + 1), "a crosspoint written in the first cycle after a core reset");
            apb_write(crosspoint_address(2, 1), 32'h0);
        end
        wait_host_words(stream_start, "remainder of a cut command");
        foreach (case_load[i])
            host_queue.push_back(case_load[i]);
        load_remaining_small();
    endtask

    // The queue already holds the whole load of case small
    task automatic load_remaining_small();
        apply_case_apb(1);
        wait_host_drained({"case ", case_name, " load"});
        wait_armed({"case ", case_name});
        run_events(0);
        check_counters("after the reload", dropped_in(case_load));
    endtask

    // APB resets alone, in each cycle of a transfer
    task automatic test_reset_apb();
        logic [31:0] kept[16];
        logic [31:0] data;
        logic [31:0] value;
        int          target;
        bit          finished_before;
        power_on();
        open_case("small");
        foreach (case_load[i])
            host_queue.push_back(case_load[i]);
        for (int i = 0; i < 16; i++) begin
            kept[i] = 32'(16'(i * 16'h1357) ^ 16'h2c4b);
            apb_write(ADDR_CROSSPOINTS + 12'(4 * i), kept[i]);
        end

        for (int write = 1; write >= 0; write--) begin
            for (int cycle = 0; cycle < 24; cycle++) begin
                target = (cycle * 5 + write) % 16;
                value  = 32'(16'hffff ^ (cycle * 16'h0f1d));
                @(negedge clk_apb);
                fork
                    apb_transfer(write[0], ADDR_CROSSPOINTS + 12'(4 * target), value);
                    begin
                        @(negedge clk_apb);
                        repeat (cycle) @(negedge clk_apb);
                        #($urandom_range(0, 19000) / 1000.0);
                        finished_before = apb_done;
                        set_apb_reset(1'b0);
                    end
                join
                #(RESET_MIN_NS);
                set_apb_reset(1'b1);
                apb_read(ADDR_CROSSPOINTS + 12'(4 * target), data);
                if (write && finished_before && data !== value)
                    fail($sformatf("XP %0d lost a write that completed before rst_apb_n", target));
                else if (write && data !== value && data !== kept[target])
                    fail($sformatf("XP %0d reads %08h after rst_apb_n cut its write, %08h or %08h expected", target, data, kept[target], value));
                else if (!write && data !== kept[target])
                    fail($sformatf("XP %0d reads %08h after rst_apb_n cut a read, %08h expected", target, data, kept[target]));
                kept[target] = data;
                if (finished_before)
                    break;
            end
        end
        for (int i = 0; i < 16; i++)
            apb_expect(ADDR_CROSSPOINTS + 12'(4 * i), kept[i], "a crosspoint after APB resets");
        check_counters("after APB resets", -1);

        // The case plays on through an APB reset with a read in flight
        apply_case_apb(1);
        wait_host_drained("load during APB resets");
        wait_armed("load during APB resets");
        fork
            begin
                while (case_epoch_edge.size() == 0)
                    @(negedge clk_core);
                wait_core_edge(case_epoch_edge[0] + EPOCH_LATENCY + 60);
                fork
                    apb_transfer(0, ADDR_EPOCH_COUNT, '0);
                    begin
                        repeat (2) @(negedge clk_apb);
                        pulse_apb_reset();
                    end
                join
            end
            run_events(0);
        join
        check_status(0, -1, "after APB resets");
        check_counters("after APB resets", dropped_in(case_load));
    endtask

    // All three resets together and overlapping, in each cycle of a crossing
    task automatic test_resets_together();
        real offset[3];
        power_on();
        open_case("small");
        for (int trial = 0; trial < 28; trial++) begin
            bit apb_trial = trial >= 12;
            int cycle     = apb_trial ? trial - 12 : trial;
            for (int r = 0; r < 3; r++)
                offset[r] = trial % 4 == 0 ? 0.0 : $urandom_range(0, 150000) / 1000.0;
            host_queue.delete();
            foreach (case_load[i])
                host_queue.push_back(case_load[i]);
            fork
                if (apb_trial)
                    apb_transfer(1, crosspoint_address($urandom_range(0, 3), $urandom_range(0, 3)), $urandom);
                begin
                    if (apb_trial) begin
                        @(negedge clk_apb);
                        @(posedge clk_apb);
                    end
                    else begin
                        longint base = host_accepted;
                        while (host_accepted == base)
                            @(posedge clk_host);
                    end
                    repeat (cycle) @(posedge clk_core);
                    #($urandom_range(0, 7000) / 1000.0);
                    fork
                        begin
                            #(offset[0]);
                            pulse_core_reset();
                        end
                        begin
                            #(offset[1]);
                            set_host_reset(1'b0);
                            host_queue.delete();
                            #(RESET_MIN_NS);
                            foreach (case_load[i])
                                host_queue.push_back(case_load[i]);
                            set_host_reset(1'b1);
                        end
                        begin
                            #(offset[2]);
                            pulse_apb_reset();
                        end
                    join
                end
            join
            repeat (4) @(negedge clk_apb);
        end
        check_status(0, 0, "after resets together");
        check_counters("after resets together", 0);
        for (int g = 0; g < 4; g++)
            for (int n = 0; n < 4; n++)
                apb_expect(crosspoint_address(g, n), 32'h0, "a crosspoint after resets together");
        load_remaining_small();
    endtask

    // Register map, dropped commands and the holding bit
    task automatic test_registers();
        logic [11:0] unmapped[10] = '{12'h014, 12'h018, 12'h0fc, 12'h0f8, 12'h140, 12'h144, 12'h200, 12'h7fc, 12'h800, 12'hffc};
        logic [11:0] read_only[5] = '{ADDR_ID, ADDR_STATUS, ADDR_EPOCH_COUNT, ADDR_OFFGRID_COUNT, ADDR_DROPPED_COUNT};
        logic [31:0] data;
        logic [31:0] stream[$];
        int          arm;
        int          dropped;
        longint      at_edge;
        longint      base;
        power_on();

        // Reset values; the address bits below the word are not decoded
        for (int low = 0; low < 4; low++)
            apb_expect(ADDR_ID + 12'(low), ID_VALUE, "ID");
        apb_expect(ADDR_STATUS, 32'h0, "STATUS after reset");
        check_counters("after reset", 0);
        for (int g = 0; g < 4; g++)
            for (int n = 0; n < 4; n++)
                apb_expect(crosspoint_address(g, n), 32'h0, "a crosspoint after reset");

        // Unmapped and read-only addresses
        foreach (unmapped[i]) begin
            apb_read(unmapped[i], data, 1);
            apb_write(unmapped[i], 32'hffff_ffff, 1);
        end
        foreach (read_only[i])
            apb_write(read_only[i], 32'h0000_ffff, 1);
        for (int g = 0; g < 4; g++)
            for (int n = 0; n < 4; n++)
                apb_expect(crosspoint_address(g, n), 32'h0, "a crosspoint after writes to other addresses");
        apb_expect(ADDR_ID, ID_VALUE, "ID after a write");
        apb_expect(ADDR_STATUS, 32'h0, "STATUS after a write");
        check_counters("after writes to read-only registers", 0);

        // Every crosspoint holds its own pattern
        for (int pass = 0; pass < 2; pass++) begin
            for (int i = 0; i < 16; i++)
                apb_write(ADDR_CROSSPOINTS + 12'(4 * i), 32'(16'(i * 16'h1111) ^ (pass ? 16'h5a3c : 16'ha5c3)));
            for (int i = 0; i < 16; i++)
                apb_expect(ADDR_CROSSPOINTS + 12'(4 * i), 32'(16'(i * 16'h1111) ^ (pass ? 16'h5a3c : 16'ha5c3)), "a crosspoint");
        end

        // Bad opcodes and targets ahead of the ARM, aimed at live lines
        open_case("small");
        find_live_words();
        arm = last_arm(case_load);
        for (int i = 0; i < arm; i++)
            stream.push_back(case_load[i]);
        for (int opcode = 0; opcode < 16; opcode++)
            if (opcode != OPCODE_WRITE && opcode != OPCODE_ARM) begin
                stream.push_back({4'(opcode), live_header[opcode % live_header.size()][27:0]});
                stream.push_back(32'hffff_ffff);
                stream.push_back(~live_data[opcode % live_data.size()]);
            end
        for (int target = 5; target < 8; target++) begin
            stream.push_back({OPCODE_WRITE, live_header[0][27:26], 3'(target), live_header[target % live_header.size()][22:0]});
            stream.push_back(32'hffff_ffff);
            stream.push_back(~live_data[target % live_data.size()]);
        end
        for (int i = arm; i < case_load.size(); i++)
            stream.push_back(case_load[i]);
        dropped = dropped_in(stream);
        foreach (stream[i])
            host_queue.push_back(stream[i]);
        apply_case_apb(1);
        wait_host_drained("stream with bad commands");
        wait_armed("stream with bad commands");
        check_status(1, -1, "armed");
        check_counters("after bad commands", dropped);

        // Commands behind the ARM are held
        base = host_accepted;
        for (int i = 0; i < 12; i++)
            push_command(live_header[i % live_header.size()], 32'h0, live_data[i % live_data.size()]);
        wait_host_stall(base, "commands behind the ARM");
        check_status(1, 1, "commands behind the ARM");

        run_events(0);
        wait_host_drained("commands released by the swap");
        wait_core_cycles(4 * FRAME_CYCLES);
        check_status(0, 0, "after the swap");
        check_counters("after case small", dropped);

        // Epochs on and off the grid while running, then one while idle
        at_edge = grid_edge(0);
        epoch_with_status(at_edge, 0, -1, 0, "epoch on the grid");
        wait_core_cycles(40);
        check_counters("after an epoch on the grid", dropped);
        at_edge = grid_edge(131);
        epoch_with_status(at_edge, 0, -1, 0, "epoch off the grid");
        wait_core_cycles(40);
        check_counters("after an epoch off the grid", dropped);
        check_status(0, 0, "running after epochs");

        // A long run of commands to drop, every bad opcode and target in turn
        for (int i = 0; i < COUNTER_RUN; i++) begin
            int turn = i % 15;
            if (turn == 0)
                push_command(header(OPCODE_WRITE, i % 4, 5 + i % 3, i), $urandom, $urandom);
            else
                push_command({turn == 1 ? 4'd0 : 4'(turn + 1), 28'($urandom)}, $urandom, $urandom);
        end
        dropped += COUNTER_RUN;
        wait_host_drained("commands to drop");
        wait_core_cycles(40);
        check_counters("after a long run of dropped commands", dropped);
        check_status(0, 0, "after a long run of dropped commands");

        core_reset_cutting_stream();
        repeat (6) @(negedge clk_apb);
        epoch_with_status(core_edge + STATUS_LEAD + 8, 0, -1, 0, "epoch while idle");
        wait_core_cycles(40);
        check_status(0, 0, "idle after an epoch");
        check_counters("idle after an epoch", 0);
        wait_core_cycles(EPOCH_LATENCY + FRAME_CYCLES);
    endtask

    // Four-state check of the control outputs after reset
    task automatic test_xcheck();
        logic [31:0] data;
        power_on();
        apb_read(ADDR_ID, data);
        check_status(0, 0, "after reset");
        push_command(header(OPCODE_WRITE, 0, TARGET_SCHEDULE, 0), 32'h0, 32'h0);
        push_command(header(OPCODE_WRITE, 1, 0, 3), 32'h0, 32'h0);
        push_command(header(OPCODE_ARM, 0, 0, 0), 32'h0, 32'h0);
        wait_host_drained("xcheck stream");
        wait_armed("xcheck stream");
        epoch_with_status(core_edge + STATUS_LEAD + 8, 1, -1, 0, "xcheck epoch");
        apb_write(crosspoint_address(0, 0), 32'h0000_000f);
        wait_core_cycles(EPOCH_LATENCY + 2 * FRAME_CYCLES);
        check_status(0, 0, "running");
    endtask

    // ========================================================================
    // Test selection
    // ========================================================================

    initial begin
        wait (configured);
        $display("TEST %s, seed %0d, clk_core %0.3f ns", test_name, seed, core_period);
        if (test_name == "workload")
            test_workload();
        else if (test_name == "swap")
            test_swap();
        else if (test_name == "epochs")
            test_epochs();
        else if (test_name == "interp") begin
            test_plain("interp_phases");
            test_plain("burst_edges", 0);
        end
        else if (test_name == "first_load")
            test_plain("first_load");
        else if (test_name == "second_order")
            test_plain("second_order");
        else if (test_name == "reset_host")
            test_reset_host();
        else if (test_name == "reset_core")
            test_reset_core();
        else if (test_name == "reset_apb")
            test_reset_apb();
        else if (test_name == "resets_together")
            test_resets_together();
        else if (test_name == "registers")
            test_registers();
        else if (test_name == "xcheck")
            test_xcheck();
        else
            fail($sformatf("no test named %s", test_name));
        finish_bench();
    end

endmodule
