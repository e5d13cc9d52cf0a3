// ============================================================================
// scan_shift_checker.sv : walking-one and walking-zero flush of every chain
// ============================================================================

module scan_shift_checker #(
    parameter int PORTS = 4
) (
    input  logic             shift_clock,
    input  logic             start,
    output logic [PORTS-1:0] scan_in,
    input  logic [PORTS-1:0] scan_out
);

    `include "scan_chains.svh"

    // ------------------------------------------------------------------------
    // Schedule
    // ------------------------------------------------------------------------
    // Each half fills every chain with the background for the longest chain
    // and a margin, shifts one odd bit in, and flushes it out with the same
    // length again. The walking-one half uses a background of 0, the
    // walking-zero half a background of 1.
    localparam int MARGIN = 8;

    function automatic int longest_chain();
        int longest = 0;
        for (int c = 0; c < CHAIN_COUNT; c++)
            if (CHAIN_LENGTH[c] > longest)
                longest = CHAIN_LENGTH[c];
        return longest;
    endfunction

    localparam int FILL = longest_chain() + MARGIN;
    localparam int HALF = 2 * FILL + 1;
    localparam int CYCLES = 2 * HALF;

    function automatic logic pattern(int cycle);
        logic background;
        background = cycle >= HALF;
        if (cycle % HALF == FILL)
            return !background;
        return background;
    endfunction

    // ------------------------------------------------------------------------
    // Shift and compare
    // ------------------------------------------------------------------------
    // Inputs change and outputs are sampled at the falling edge, half a
    // period away from the shifting edge. The output after edge n must equal
    // the input shifted in at edge n - L + 1 once that edge has passed.
    int    errors        [CHAIN_COUNT];
    int    first_error   [CHAIN_COUNT];
    logic  first_seen    [CHAIN_COUNT];
    int    odd_count     [CHAIN_COUNT][2];
    int    odd_cycle     [CHAIN_COUNT][2];

    function automatic string pad(string text, int width);
        while (text.len() < width)
            text = {text, " "};
        return text;
    endfunction

    initial begin
        int    failed;
        int    source;
        int    half;
        logic  expected;
        logic  seen;
        string verdict;
        string walks [2];

        scan_in = '0;
        if (CHAIN_COUNT != PORTS)
            $fatal(1, "%0d chains for %0d scan ports", CHAIN_COUNT, PORTS);
        for (int c = 0; c < CHAIN_COUNT; c++) begin
            errors[c] = 0;
            first_error[c] = -1;
            odd_count[c] = '{0, 0};
            odd_cycle[c] = '{-1, -1};
        end

        wait (start);
        @(negedge shift_clock);
        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            for (int c = 0; c < CHAIN_COUNT; c++)
                scan_in[CHAIN_INPUT[c]] = pattern(cycle);
            @(negedge shift_clock);

            for (int c = 0; c < CHAIN_COUNT; c++) begin
                source = cycle - CHAIN_LENGTH[c] + 1;
                if (source < 0)
                    continue;
                seen = scan_out[CHAIN_OUTPUT[c]];
                expected = pattern(source);
                if (seen !== expected) begin
                    if (errors[c] == 0) begin
                        first_error[c] = cycle;
                        first_seen[c] = seen;
                    end
                    errors[c]++;
                end
            end

            // Where the odd bit of each half leaves the chain
            half = cycle / HALF;
            if (cycle % HALF >= FILL) begin
                for (int c = 0; c < CHAIN_COUNT; c++) begin
                    if (scan_out[CHAIN_OUTPUT[c]] === (half == 0)) begin
                        odd_count[c][half]++;
                        odd_cycle[c][half] = cycle;
                    end
                end
            end
        end

        // --------------------------------------------------------------------
        // Verdict
        // --------------------------------------------------------------------
        failed = 0;
        for (int c = 0; c < CHAIN_COUNT; c++) begin
            for (half = 0; half < 2; half++) begin
                if (odd_count[c][half] == 1)
                    walks[half] = $sformatf("%0d cycles", odd_cycle[c][half] - (half * HALF + FILL) + 1);
                else if (odd_count[c][half] == 0)
                    walks[half] = "not seen";
                else
                    walks[half] = $sformatf("seen %0d times", odd_count[c][half]);
            end
            if (errors[c] == 0)
                verdict = "PASS";
            else
                verdict = $sformatf("FAIL in %0d cycles, first in cycle %0d: read %b, expected %b",
                                    errors[c], first_error[c], first_seen[c],
                                    pattern(first_error[c] - CHAIN_LENGTH[c] + 1));
            $display("chain %s %s %s %s %4d flops  walking one: %s walking zero: %s %s",
                     pad($sformatf("%0d", c), 3),
                     pad($sformatf("scan_in[%0d] to scan_out[%0d]", CHAIN_INPUT[c], CHAIN_OUTPUT[c]), 28),
                     pad(CHAIN_CLOCK[c], 9), pad(CHAIN_NAME[c], 17),
                     CHAIN_LENGTH[c], pad(walks[0], 15), pad(walks[1], 15), verdict);
            if (errors[c] != 0)
                failed++;
        end

        if (failed == 0) begin
            $display("SCAN SHIFT PASS: %0d chains, %0d shift cycles", CHAIN_COUNT, CYCLES);
        end else begin
            $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAIN_COUNT);
            $error("scan shift failed");
        end
        $finish;
    end

endmodule
