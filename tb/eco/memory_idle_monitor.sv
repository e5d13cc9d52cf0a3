// ============================================================================
// memory_idle_monitor.sv : memory enable of one macro in scan shift
// ============================================================================

`timescale 1ns/1ps

module memory_idle_monitor (
    input logic clock,
    input logic memory_enable,
    input logic bist_enable,
    input logic scan_en
);

    int    index;
    string name;

    initial begin
        name = $sformatf("%m");
        name = name.substr(0, name.len() - $sformatf(".u_memory_idle").len() - 1);
        index = memory_idle_pkg::register(name);
    end

    // The macro samples its pins at the rising edge of A_CLK, so the values
    // are taken from before that edge, as the macro sees them.
    clocking shift_edge @(posedge clock);
        input #1step memory_enable, bist_enable, scan_en;
    endclocking

    always @(shift_edge) begin
        if (shift_edge.scan_en === 1'b1) begin
            memory_idle_pkg::shift_edges[index]++;

            if (shift_edge.memory_enable !== 1'b0) begin
                if (shift_edge.memory_enable === 1'b1)
                    memory_idle_pkg::enable_high[index]++;
                else
                    memory_idle_pkg::enable_x[index]++;

                if (memory_idle_pkg::enable_high[index] + memory_idle_pkg::enable_x[index] == 1) begin
                    memory_idle_pkg::first_cycle[index] = memory_idle_pkg::shift_edges[index];
                    memory_idle_pkg::first_time[index] = $realtime;
                    $display("MEMORY IDLE FAIL %s: A_MEN %b at shift cycle %0d (%0.1f ns)",
                             name, shift_edge.memory_enable, memory_idle_pkg::shift_edges[index], $realtime);
                end
            end

            if (shift_edge.bist_enable !== 1'b0)
                memory_idle_pkg::bist_select[index]++;
        end
    end

endmodule
