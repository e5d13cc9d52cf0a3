// ============================================================================
// memory_idle_report.sv : shift cycle count and memory idle verdict
// ============================================================================

`timescale 1ns/1ps

module memory_idle_report (
    input logic shift_clock,
    input logic scan_en
);

    int shift_cycles = 0;

    clocking shift_edge @(posedge shift_clock);
        input #1step scan_en;
    endclocking

    always @(shift_edge)
        if (shift_edge.scan_en === 1'b1)
            shift_cycles++;

    function automatic string pad(string text, int width);
        while (text.len() < width)
            text = {text, " "};
        return text;
    endfunction

    // ------------------------------------------------------------------------
    // Verdict
    // ------------------------------------------------------------------------
    final begin
        int      expected;
        int      macros;
        longint  edges;
        longint  high;
        longint  unknown;
        longint  bist;
        int      macros_high;
        int      macros_unknown;
        int      macros_bist;
        int      macros_idle;
        int      failures;
        string   verdict;

        macros = memory_idle_pkg::macro_name.size();
        edges = 0;
        high = 0;
        unknown = 0;
        bist = 0;
        macros_high = 0;
        macros_unknown = 0;
        macros_bist = 0;
        macros_idle = 0;
        failures = 0;

        foreach (memory_idle_pkg::macro_name[m]) begin
            edges += memory_idle_pkg::shift_edges[m];
            high += memory_idle_pkg::enable_high[m];
            unknown += memory_idle_pkg::enable_x[m];
            bist += memory_idle_pkg::bist_select[m];
            if (memory_idle_pkg::enable_high[m] > 0)
                macros_high++;
            if (memory_idle_pkg::enable_x[m] > 0)
                macros_unknown++;
            if (memory_idle_pkg::bist_select[m] > 0)
                macros_bist++;
            if (memory_idle_pkg::shift_edges[m] == 0)
                macros_idle++;

            if (memory_idle_pkg::shift_edges[m] == 0)
                verdict = "FAIL, no shift edge";
            else if (memory_idle_pkg::enable_high[m] + memory_idle_pkg::enable_x[m] + memory_idle_pkg::bist_select[m] == 0)
                verdict = "PASS";
            else if (memory_idle_pkg::enable_high[m] + memory_idle_pkg::enable_x[m] == 0)
                verdict = "FAIL, A_BIST_EN not 0";
            else
                verdict = $sformatf("FAIL, first at shift cycle %0d (%0.1f ns)",
                                    memory_idle_pkg::first_cycle[m], memory_idle_pkg::first_time[m]);
            $display("memory %s %6d shift edges  A_MEN 1: %6d  A_MEN x: %6d  A_BIST_EN not 0: %6d  %s",
                     pad(memory_idle_pkg::macro_name[m], 60), memory_idle_pkg::shift_edges[m],
                     memory_idle_pkg::enable_high[m], memory_idle_pkg::enable_x[m],
                     memory_idle_pkg::bist_select[m], verdict);
        end

        $display("MEMORY IDLE COUNT: %0d macros, %0d shift cycles, %0d macro-edges checked",
                 macros, shift_cycles, edges);

        if (!$value$plusargs("memory_idle_macros=%d", expected)) begin
            $display("MEMORY IDLE FAIL: +memory_idle_macros=N does not give the expected macro count");
            failures++;
        end else if (macros != expected) begin
            $display("MEMORY IDLE FAIL: %0d memory macros seen, %0d expected", macros, expected);
            failures++;
        end
        if (macros == 0) begin
            $display("MEMORY IDLE FAIL: no memory macro seen");
            failures++;
        end
        if (shift_cycles == 0) begin
            $display("MEMORY IDLE FAIL: no shift cycle seen");
            failures++;
        end
        if (macros_idle > 0) begin
            $display("MEMORY IDLE FAIL: no shift edge at %0d of %0d macros", macros_idle, macros);
            failures++;
        end
        if (high > 0) begin
            $display("MEMORY IDLE FAIL: A_MEN at 1 in %0d of %0d macro-edges, at %0d of %0d macros",
                     high, edges, macros_high, macros);
            failures++;
        end
        if (unknown > 0) begin
            $display("MEMORY IDLE FAIL: A_MEN unknown in %0d of %0d macro-edges, at %0d of %0d macros",
                     unknown, edges, macros_unknown, macros);
            failures++;
        end
        if (bist > 0) begin
            $display("MEMORY IDLE FAIL: A_BIST_EN not 0 in %0d of %0d macro-edges, at %0d of %0d macros",
                     bist, edges, macros_bist, macros);
            failures++;
        end

        if (failures == 0)
            $display("MEMORY IDLE PASS: %0d macros, %0d shift cycles, %0d macro-edges, A_MEN 0 at every one",
                     macros, shift_cycles, edges);
        else
            $error("memory enable not held at 0 in scan shift");
    end

endmodule
