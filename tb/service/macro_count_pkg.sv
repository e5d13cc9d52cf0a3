// ============================================================================
// macro_count_pkg.sv : output file of the macro access counters
// ============================================================================

package macro_count_pkg;

    int counts_file = 0;

    // Opened by the first counter that closes a frame
    function automatic int counts();
        string path;
        if (counts_file != 0)
            return counts_file;
        if (!$value$plusargs("macro_counts=%s", path)) begin
            $display("MACRO COUNT FAIL: no +macro_counts= file given");
            $finish;
        end
        counts_file = $fopen(path, "w");
        if (counts_file == 0) begin
            $display("MACRO COUNT FAIL: cannot write %s", path);
            $finish;
        end
        $fdisplay(counts_file, "# written by tb/service/macro_counter.sv");
        $fdisplay(counts_file, "instance,macro,epoch,frame,start_ns,edges,end,first_read,read,write_back,host_write,read_write,enabled_idle,disabled_idle,disabled_write,disabled_read,disabled_read_write,bist,unknown,unknown_address");
        return counts_file;
    endfunction

endpackage
