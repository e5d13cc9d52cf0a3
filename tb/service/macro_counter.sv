// ============================================================================
// macro_counter.sv : accesses of one SRAM macro by frame
// ============================================================================

`timescale 1ns/1ps

module macro_counter #(
    parameter string MACRO        = "",
    parameter bit    WRITE_BACKS  = 1,
    parameter int    FRAME_CYCLES = 260
) (
    input logic       clock,
    input logic       frame_start,
    input logic       memory_enable,
    input logic       write_enable,
    input logic       read_enable,
    input logic       bist_enable,
    input logic [7:0] address
);

    localparam string STATES[12] = '{"read", "write_back", "host_write", "read_write", "enabled_idle",
                                      "disabled_idle", "disabled_write", "disabled_read", "disabled_read_write",
                                      "bist", "unknown", "unknown_address"};

    string group;

    // Frame in progress. Epoch -1 holds the edges before the first frame_start.
    int      epoch      = -1;
    int      frame      = 0;
    realtime start_time = 0.0;
    int      edges      = 0;
    int      first_read = -1;
    int      countdown  = 0;
    int      count[string];
    int      pending[logic [7:0]];

    // Instance name of the partition, the second last part of the path
    initial begin
        string path;
        int    dots;
        int    last;
        path = $sformatf("%m");
        dots = 0;
        last = path.len();
        for (int i = path.len() - 1; i >= 0 && dots < 2; i--)
            if (path[i] == ".") begin
                dots++;
                if (dots == 1)
                    last = i;
                else
                    group = path.substr(i + 1, last - 1);
            end
        clear();
    end

    function automatic void clear();
        foreach (STATES[i])
            count[STATES[i]] = 0;
        edges      = 0;
        first_read = -1;
    endfunction

    function automatic void write_row(string ending);
        int    file = macro_count_pkg::counts();
        string line = $sformatf("%s,%s,%0d,%0d,%0.3f,%0d,%s,%0d", group, MACRO, epoch, frame, start_time, edges,
                                ending, first_read);
        foreach (STATES[i])
            line = {line, $sformatf(",%0d", count[STATES[i]])};
        $fdisplay(file, "%s", line);
    endfunction

    // The macro samples its pins at the rising edge of A_CLK, so the values
    // are taken from before that edge, as the macro sees them
    clocking macro_edge @(posedge clock);
        input #1step frame_start, memory_enable, write_enable, read_enable, bist_enable, address;
    endclocking

    // Frame edges are the edges that end cycles 0 to 259. The edge that
    // samples frame_start is followed by the restart edge, and the next
    // one ends cycle 0.
    always @(macro_edge) begin
        if (countdown == 1 || (epoch >= 0 && countdown == 0 && edges == FRAME_CYCLES)) begin
            write_row(countdown == 1 ? "epoch" : "frame");
            frame      = countdown == 1 ? 0 : frame + 1;
            epoch      = countdown == 1 ? epoch + 1 : epoch;
            start_time = $realtime;
            clear();
        end
        if (countdown > 0)
            countdown--;
        if (macro_edge.frame_start === 1'b1) begin
            countdown = 2;
            pending.delete();
        end

        if ($isunknown({macro_edge.memory_enable, macro_edge.write_enable, macro_edge.read_enable, macro_edge.bist_enable}))
            count["unknown"]++;
        else if (macro_edge.bist_enable)
            count["bist"]++;
        else if (macro_edge.memory_enable && $isunknown(macro_edge.address))
            count["unknown_address"]++;
        else if (macro_edge.memory_enable)
            case ({macro_edge.write_enable, macro_edge.read_enable})
                2'b01: begin
                    count["read"]++;
                    pending[macro_edge.address] = 1;
                    if (first_read < 0)
                        first_read = edges;
                end
                2'b10: begin
                    // A write to a line read and not yet written is the write-back
                    if (WRITE_BACKS && pending.exists(macro_edge.address)) begin
                        count["write_back"]++;
                        pending.delete(macro_edge.address);
                    end
                    else
                        count["host_write"]++;
                end
                2'b11: count["read_write"]++;
                default: count["enabled_idle"]++;
            endcase
        else
            case ({macro_edge.write_enable, macro_edge.read_enable})
                2'b01: count["disabled_read"]++;
                2'b10: count["disabled_write"]++;
                2'b11: count["disabled_read_write"]++;
                default: count["disabled_idle"]++;
            endcase
        edges++;
    end

    final begin
        write_row("run");
        $fflush(macro_count_pkg::counts());
    end

endmodule
