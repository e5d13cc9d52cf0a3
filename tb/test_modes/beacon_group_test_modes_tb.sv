// ============================================================================
// beacon_group_test_modes_tb.sv : partition through shift, capture and back
// ============================================================================

`timescale 1ns / 1ps

module beacon_group_test_modes_tb;

    localparam real CORE_PERIOD = 7.512;
    localparam int  FRAME       = 260;
    localparam int  PSUM_DELAY  = 278;
    localparam int  FIRST_SHIFT = 600;
    localparam int  CAPTURES    = 64;
    localparam int  PLAY_FRAMES = 6;
    localparam int  CYCLE_LIMIT = 20000;

    localparam logic [2:0] TARGET_MESSAGE  = 3'd3;
    localparam logic [2:0] TARGET_SCHEDULE = 3'd4;

    int unsigned seed = 1;

    logic         clk_core    = 1'b0;
    logic         rst_core_n  = 1'b0;
    logic         frame_start = 1'b0;
    logic         frame_swap  = 1'b0;
    logic         hw_valid    = 1'b0;
    logic [2:0]   hw_target   = '0;
    logic [7:0]   hw_addr     = '0;
    logic [63:0]  hw_data     = '0;
    logic         psum_valid;
    logic [159:0] psum_data;
    logic         scan_en     = 1'b0;
    logic         test_mode   = 1'b0;
    logic [3:0]   scan_in     = '0;
    logic [3:0]   scan_out;

    always #(CORE_PERIOD / 2.0) clk_core = !clk_core;

    beacon_group u_dut (.*);

    // ========================================================================
    // Cycle count, errors and verdict
    // ========================================================================

    longint cycle       = 0;
    int     error_count = 0;

    always @(posedge clk_core)
        cycle <= cycle + 1;

    task automatic fail(string text);
        error_count++;
        $display("ERROR cycle %0d: %s", cycle, text);
    endtask

    initial begin
        repeat (CYCLE_LIMIT) @(posedge clk_core);
        $display("TEST MODES FAIL: still running after %0d cycles", CYCLE_LIMIT);
        $fatal(1, "watchdog");
    end

    // ========================================================================
    // Host writes that meet a slot access
    // ========================================================================

    // The memory ports are looked into only to show that the case which the
    // access checks must leave alone did occur in both test modes
    int met_in_shift   = 0;
    int met_in_capture = 0;
    int met_in_func    = 0;
    int meetings;

    always @(posedge clk_core) begin
        meetings = (u_dut.g_state[0].u_port.host_request & u_dut.g_state[0].u_port.slot_access)
                 + (u_dut.g_state[1].u_port.host_request & u_dut.g_state[1].u_port.slot_access)
                 + (u_dut.g_state[2].u_port.host_request & u_dut.g_state[2].u_port.slot_access)
                 + (u_dut.u_message_port.host_request & u_dut.u_message_port.slot_access)
                 + (u_dut.u_schedule_port.host_request & u_dut.u_schedule_port.slot_access);
        if (rst_core_n && meetings > 0) begin
            if (scan_en && test_mode)
                met_in_shift += meetings;
            else if (test_mode)
                met_in_capture += meetings;
            else
                met_in_func += meetings;
        end
    end

    // ========================================================================
    // Partial sums in func
    // ========================================================================

    // A frame start driven in cycle t makes cycle t + 2 frame cycle 0, and
    // the sums of each frame leave 276 cycles after its cycle 0
    // (Fayette-BSG specification, sections 4.2 and 4.4)
    bit           play_check   = 0;
    bit           started      = 0;
    longint       start_cycle  = 0;
    logic [159:0] last_psum    = '0;
    int           psum_count   = 0;
    int           psum_nonzero = 0;
    int           psum_changes = 0;
    bit           psum_due;

    always @(posedge clk_core) begin
        if (play_check) begin
            psum_due = started && cycle >= start_cycle + PSUM_DELAY
                       && (cycle - start_cycle - PSUM_DELAY) % FRAME == 0;
            if (psum_valid !== psum_due)
                fail($sformatf("psum_valid is %b, %b expected", psum_valid, psum_due));
            if (psum_data !== last_psum && psum_valid !== 1'b1)
                fail("psum_data changed outside a psum_valid cycle");
            if (psum_valid === 1'b1) begin
                psum_count++;
                psum_nonzero += (psum_data != '0);
                psum_changes += (psum_data !== last_psum);
            end
        end
        last_psum = psum_data;
    end

    // ========================================================================
    // Port drive
    // ========================================================================

    // The self-test takes the last mode line before an assertion message as
    // the mode of the failing cycle
    task automatic core_reset(int cycles);
        rst_core_n  = 1'b0;
        started     = 1'b0;
        scan_en     = 1'b0;
        test_mode   = 1'b0;
        frame_start = 1'b0;
        frame_swap  = 1'b0;
        hw_valid    = 1'b0;
        hw_target   = '0;
        hw_addr     = '0;
        hw_data     = '0;
        scan_in     = '0;
        repeat (cycles) @(negedge clk_core);
        rst_core_n  = 1'b1;
        $display("mode func");
    endtask

    task automatic host_write(logic [2:0] target, logic [7:0] address, logic [63:0] data);
        @(negedge clk_core);
        hw_valid  = 1'b1;
        hw_target = target;
        hw_addr   = address;
        hw_data   = data;
    endtask

    task automatic host_idle();
        @(negedge clk_core);
        hw_valid  = 1'b0;
        hw_target = '0;
        hw_addr   = '0;
        hw_data   = '0;
    endtask

    // Every beacon enabled, with each path's code phase inside its burst
    // and a gain of at least a quarter of full scale, so that the sums move
    task automatic load_segment();
        logic [8:0]  length [32];
        logic        oqpsk  [32];
        logic [15:0] chip;
        logic [63:0] word0;
        logic [63:0] word1;
        logic [63:0] word2;

        for (int beacon = 0; beacon < 32; beacon++) begin
            length[beacon] = 9'($urandom_range(256, 64));
            oqpsk[beacon]  = 1'($urandom);
            for (int word = 0; word < 8; word++)
                host_write(TARGET_MESSAGE, {5'(beacon), 3'(word)}, {32'd0, $urandom});
            host_write(TARGET_SCHEDULE, {5'(beacon), 3'd0},
                       {32'd0, 1'b1, oqpsk[beacon], 21'd0, length[beacon]});
            host_write(TARGET_SCHEDULE, {5'(beacon), 3'd1}, {32'd0, $urandom});
        end

        for (int path = 0; path < 128; path++) begin
            if (oqpsk[path / 4])
                chip = 16'($urandom_range(64 * length[path / 4] - 1, 0));
            else
                chip = 16'($urandom_range(2 * length[path / 4] - 1, 0));
            word0 = {6'd0, 18'($urandom), chip, 24'($urandom)};
            word1 = {2'd0, 30'($urandom), $urandom};
            word2 = {20'd0, 16'($urandom), 2'b01, 26'($urandom)};
            host_write(3'd0, 8'(path), word0);
            host_write(3'd1, 8'(path), word1);
            host_write(3'd2, 8'(path), word2);
        end

        host_idle();
    endtask

    task automatic start_frames();
        @(negedge clk_core);
        frame_start = 1'b1;
        frame_swap  = 1'b1;
        started     = 1'b1;
        start_cycle = cycle;
        @(negedge clk_core);
        frame_start = 1'b0;
        frame_swap  = 1'b0;
    endtask

    // In shift and capture every partition input comes from a scan flop of
    // the top, so any value is legal in any cycle
    task automatic test_cycle(logic shift, logic write);
        @(negedge clk_core);
        scan_en     = shift;
        test_mode   = 1'b1;
        hw_valid    = write;
        hw_target   = 3'($urandom_range(4, 0));
        hw_addr     = 8'($urandom);
        hw_data     = {$urandom, $urandom};
        frame_start = 1'($urandom);
        frame_swap  = 1'($urandom);
        scan_in     = 4'($urandom);
    endtask

    // ========================================================================
    // Test
    // ========================================================================

    initial begin
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
        $display("test_modes: seed %0d", seed);

        // Func: load, start and play
        core_reset(3);
        load_segment();
        start_frames();
        repeat (300) @(negedge clk_core);

        // Shift
        $display("mode shift");
        repeat (FIRST_SHIFT)
            test_cycle(1'b1, 1'($urandom));

        // Captures, each after a few shift cycles that end with a host write
        for (int capture = 1; capture <= CAPTURES; capture++) begin
            repeat ($urandom_range(7, 2))
                test_cycle(1'b1, 1'($urandom));
            test_cycle(1'b1, 1'b1);
            test_cycle(1'b0, 1'($urandom));
            $display("mode capture %0d", capture);
            test_cycle(1'b1, 1'($urandom));
            $display("mode shift");
        end
        repeat (20)
            test_cycle(1'b1, 1'($urandom));

        // Func again after a core reset
        @(negedge clk_core);
        core_reset(4);
        play_check = 1'b1;
        load_segment();
        start_frames();
        repeat (PSUM_DELAY + PLAY_FRAMES * FRAME - FRAME / 2) @(negedge clk_core);
        play_check = 1'b0;

        // Verdict
        if (met_in_shift == 0)
            fail("no host write met a slot access in shift");
        if (met_in_capture == 0)
            fail("no host write met a slot access in capture");
        if (met_in_func != 0)
            fail($sformatf("%0d host writes met a slot access in func", met_in_func));
        if (psum_count != PLAY_FRAMES)
            fail($sformatf("%0d psum_valid cycles, %0d expected", psum_count, PLAY_FRAMES));
        if (psum_nonzero == 0 || psum_changes == 0)
            fail("the partial sums never moved");

        $display("host writes on a busy macro: %0d in shift, %0d in capture, %0d in func",
                 met_in_shift, met_in_capture, met_in_func);
        $display("partial sums after the core reset: %0d frames, %0d nonzero, %0d changed",
                 psum_count, psum_nonzero, psum_changes);
        if (error_count == 0)
            $display("TEST MODES PASS seed %0d: %0d captures, %0d frames played after the core reset",
                     seed, CAPTURES, psum_count);
        else begin
            $display("TEST MODES FAIL seed %0d: %0d errors", seed, error_count);
            $fatal(1, "test modes failed");
        end
        $finish;
    end

endmodule
