// ============================================================================
// scan_shift_source.sv : random or alternating scan data for shift power
// ============================================================================

module scan_shift_source #(
    parameter int  PORTS  = 4,
    parameter real PERIOD = 40.0
) (
    input  logic             shift_clock,
    input  logic             start,
    output logic [PORTS-1:0] scan_in
);

    `include "scan_chains.svh"

    function automatic int longest_chain();
        int longest = 0;
        for (int c = 0; c < CHAIN_COUNT; c++)
            if (CHAIN_LENGTH[c] > longest)
                longest = CHAIN_LENGTH[c];
        return longest;
    endfunction

    // ------------------------------------------------------------------------
    // Shift
    // ------------------------------------------------------------------------
    // Inputs change at the falling edge until the measured window ends. The
    // window must open after the longest chain is full, so that every flop
    // toggles in it. The alternating pattern toggles every flop in each
    // cycle, the random one half as often on average.
    initial begin
        longint measure_from_ns;
        longint measure_ns;
        string  pattern;
        int     fill_cycles;
        int     cycle;

        scan_in = '0;
        if (!$value$plusargs("measure_from_ns=%d", measure_from_ns))
            $fatal(1, "+measure_from_ns is missing");
        if (!$value$plusargs("measure_ns=%d", measure_ns))
            $fatal(1, "+measure_ns is missing");
        if (!$value$plusargs("pattern=%s", pattern))
            pattern = "random";
        if (pattern != "random" && pattern != "alternate")
            $fatal(1, "unknown pattern %s", pattern);
        if (CHAIN_COUNT != PORTS)
            $fatal(1, "%0d chains for %0d scan ports", CHAIN_COUNT, PORTS);

        wait (start);
        @(negedge shift_clock);
        fill_cycles = int'((measure_from_ns - $time) / PERIOD);
        if (fill_cycles < longest_chain())
            $fatal(1, "the window opens after %0d shift cycles, before the longest chain of %0d flops is full",
                   fill_cycles, longest_chain());

        cycle = 0;
        while ($time < measure_from_ns + measure_ns) begin
            for (int c = 0; c < CHAIN_COUNT; c++)
                scan_in[CHAIN_INPUT[c]] = (pattern == "random") ? 1'($urandom) : 1'((cycle + c) % 2);
            @(negedge shift_clock);
            cycle++;
        end

        $display("SHIFT ACTIVITY %s pattern, %0d chains, %0d fill cycles, window %0d ns to %0d ns",
                 pattern, CHAIN_COUNT, fill_cycles, measure_from_ns, measure_from_ns + measure_ns);
        $finish;
    end

endmodule
