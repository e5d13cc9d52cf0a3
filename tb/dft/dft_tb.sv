// ============================================================================
// dft_tb.sv : test patterns applied to the routed block
// ============================================================================

`timescale 1ns/1ps

module dft_tb;

    // Ports, chains, timing, the device and its scan cells
    `include "stil.svh"

    localparam int REPORTED = 20;

    typedef enum {RUN, UNLOAD, SKIP} action_t;

    string   cell_name [CELLS];
    bit      selected [int];
    bit      select_all;
    bit      parallel;
    bit      stop_first;
    bit      failed = 0;

    longint  compared = 0;
    longint  masked = 0;
    longint  mismatches = 0;
    longint  cycles = 0;
    int      patterns_run = 0;
    int      unloads = 0;

    // ------------------------------------------------------------------------
    // Vectors
    // ------------------------------------------------------------------------
    function automatic void inputs_of(string codes, output logic [INPUTS-1:0] level,
                                      output logic [INPUTS-1:0] pulse);
        level = '0;
        pulse = '0;
        if (codes.len() != INPUTS)
            $fatal(1, "input vector of %0d codes for %0d inputs", codes.len(), INPUTS);
        for (int i = 0; i < INPUTS; i++)
            case (codes[i])
                "0", "#": ;
                "1": level[i] = 1'b1;
                "P": pulse[i] = 1'b1;
                default: $fatal(1, "input code '%s'", codes[i]);
            endcase
    endfunction

    function automatic void outputs_of(string codes, output logic [OUTPUTS-1:0] value,
                                       output logic [OUTPUTS-1:0] care);
        value = '0;
        care = '0;
        if (codes.len() != OUTPUTS)
            $fatal(1, "output vector of %0d codes for %0d outputs", codes.len(), OUTPUTS);
        for (int i = 0; i < OUTPUTS; i++)
            case (codes[i])
                "X", "#": ;
                "L": care[i] = 1'b1;
                "H": begin
                    care[i] = 1'b1;
                    value[i] = 1'b1;
                end
                default: $fatal(1, "output code '%s'", codes[i]);
            endcase
    endfunction

    // One tester cycle: drive, strobe, pulse
    task automatic apply(input logic [INPUTS-1:0] level, input logic [INPUTS-1:0] pulse,
                         output logic [OUTPUTS-1:0] seen);
        #(DRIVE_TIME);
        stimulus = level;
        #(STROBE_TIME - DRIVE_TIME);
        seen = response;
        #(RISE_TIME - STROBE_TIME);
        stimulus = level | pulse;
        #(FALL_TIME - RISE_TIME);
        stimulus = level;
        #(PERIOD - FALL_TIME);
        cycles++;
    endtask

    // ------------------------------------------------------------------------
    // Verdicts
    // ------------------------------------------------------------------------
    function automatic void mismatch(string where, logic expected, logic actual);
        if (mismatches < REPORTED)
            $display("MISMATCH %s: expected %b, read %b at %0t", where, expected, actual, $time);
        else if (mismatches == REPORTED)
            $display("MISMATCH further mismatches are counted only");
        mismatches++;
        failed = 1;
    endfunction

    function automatic string cell_text(int pattern, string name, int chain, int position);
        return $sformatf("pattern %0d (%s) chain %0d position %0d cell %s", pattern, name, chain, position,
                         cell_name[CHAIN_FIRST[chain] + position]);
    endfunction

    // Outputs other than the scan outputs that the vector strobes
    function automatic void compare_outputs(logic [OUTPUTS-1:0] seen, logic [OUTPUTS-1:0] value,
                                            logic [OUTPUTS-1:0] care, string where);
        for (int i = 0; i < OUTPUTS; i++)
            if (care[i]) begin
                compared++;
                if (seen[i] !== value[i])
                    mismatch($sformatf("%s output %0d", where, i), value[i], seen[i]);
            end
    endfunction

    task automatic finish_on_mismatch();
        if (stop_first && mismatches > 0) begin
            verdict();
            $finish;
        end
    endtask

    // ------------------------------------------------------------------------
    // Load and unload
    // ------------------------------------------------------------------------
    // Serial: every shift cycle through the scan ports. Cycle k strobes the
    // cell at position L - 1 - k of a chain of L cells; later strobes of a
    // short chain see its padding.
    task automatic shift_serial(int count, string inputs, string outputs, string scan_in [CHAINS],
                                string scan_out [CHAINS], int unloaded, string unloaded_name);
        logic [INPUTS-1:0]  base;
        logic [INPUTS-1:0]  pulse;
        logic [INPUTS-1:0]  level;
        logic [OUTPUTS-1:0] value;
        logic [OUTPUTS-1:0] care;
        logic [OUTPUTS-1:0] seen;
        int                 port;
        byte                code;

        inputs_of(inputs, base, pulse);
        outputs_of(outputs, value, care);
        for (int k = 0; k < count; k++) begin
            level = base;
            for (int c = 0; c < CHAINS; c++)
                level[CHAIN_SCAN_IN[c]] = scan_in[c][k] == "1";
            apply(level, pulse, seen);
            compare_outputs(seen, value, care, $sformatf("shift cycle %0d", k));
            if (unloaded < 0)
                continue;
            for (int c = 0; c < CHAINS; c++) begin
                code = scan_out[c][k];
                port = CHAIN_SCAN_OUT[c];
                if (k >= CHAIN_LENGTH[c]) begin
                    if (code != "X") begin
                        compared++;
                        if (seen[port] !== (code == "H"))
                            mismatch($sformatf("pattern %0d chain %0d padding cycle %0d", unloaded, c, k),
                                     code == "H", seen[port]);
                    end
                end else if (code == "X") begin
                    masked++;
                end else begin
                    compared++;
                    if (seen[port] !== (code == "H"))
                        mismatch(cell_text(unloaded, unloaded_name, c, CHAIN_LENGTH[c] - 1 - k), code == "H",
                                 seen[port]);
                end
            end
            finish_on_mismatch();
        end
    endtask

    // Parallel: every cell's state is compared in place, and the next load
    // is put in through a driver on the data net of each cell's storage
    // element, behind its scan multiplexer, during one pulse of every clock
    // with scan_en at 1, so that the clock gates are open. The scan data
    // pins cannot be driven instead, because each shares its net with the
    // previous cell's output and the logic that it feeds. This bypasses
    // the scan path (scan data pins, the multiplexers' scan select, the
    // chain wiring and the scan ports), which the chain test covers by
    // shifting serially.
    task automatic shift_parallel(int count, string inputs, string outputs, string scan_in [CHAINS],
                                  string scan_out [CHAINS], int unloaded, string unloaded_name);
        logic [INPUTS-1:0]  base;
        logic [INPUTS-1:0]  pulse;
        logic [OUTPUTS-1:0] value;
        logic [OUTPUTS-1:0] care;
        logic [OUTPUTS-1:0] seen;
        int                 length;
        int                 index;
        byte                code;

        if (unloaded >= 0) begin
            sample_cells();
            for (int c = 0; c < CHAINS; c++) begin
                length = CHAIN_LENGTH[c];
                for (int k = length; k < count; k++)
                    if (scan_out[c][k] != "X")
                        $fatal(1, "pattern %0d chain %0d expects padding, which a parallel unload cannot see",
                               unloaded, c);
                for (int position = 0; position < length; position++) begin
                    code = scan_out[c][length - 1 - position];
                    index = CHAIN_FIRST[c] + position;
                    if (code == "X") begin
                        masked++;
                    end else begin
                        compared++;
                        if (cell_state[index] !== (code == "H"))
                            mismatch(cell_text(unloaded, unloaded_name, c, position), code == "H",
                                     cell_state[index]);
                    end
                end
            end
            finish_on_mismatch();
        end

        for (int c = 0; c < CHAINS; c++)
            for (int position = 0; position < CHAIN_LENGTH[c]; position++)
                cell_load[CHAIN_FIRST[c] + position] = scan_in[c][count - 1 - position] == "1";
        inputs_of(inputs, base, pulse);
        outputs_of(outputs, value, care);
`ifdef DFT_PARALLEL_LOAD
        load_cells();
        dft_load_pkg::enable = 1'b1;
        apply(base, pulse, seen);
        dft_load_pkg::enable = 1'b0;
`else
        $fatal(1, "a parallel load needs the load drivers");
`endif
        compare_outputs(seen, value, care, "parallel load");
    endtask

    // ------------------------------------------------------------------------
    // Files
    // ------------------------------------------------------------------------
    // Next line that is not a comment, or "" at the end of the file
    function automatic string next_line(int file);
        string line;
        while ($fgets(line, file) != 0)
            if (line.len() > 0 && line[0] != "#" && line != "\n")
                return line;
        return "";
    endfunction

    function automatic void read_cells(string path);
        int    file;
        int    index;
        int    chain;
        int    position;
        string name;
        file = $fopen(path, "r");
        if (file == 0)
            $fatal(1, "cannot open %s", path);
        for (int number = 0; number < CELLS; number++) begin
            if ($sscanf(next_line(file), "%d %d %d %s", index, chain, position, name) != 4 || index != number
                    || chain < 0 || chain >= CHAINS || CHAIN_FIRST[chain] + position != number)
                $fatal(1, "%s: cannot read cell %0d", path, number);
            cell_name[number] = name;
        end
        if (next_line(file) != "")
            $fatal(1, "%s lists more than %0d cells", path, CELLS);
        $fclose(file);
    endfunction

    function automatic void read_selection(string path);
        int    file;
        int    number;
        string line;
        string rest;
        file = $fopen(path, "r");
        if (file == 0)
            $fatal(1, "cannot open %s", path);
        for (line = next_line(file); line != ""; line = next_line(file)) begin
            if ($sscanf(line, "%d %s", number, rest) != 1)
                $fatal(1, "%s: cannot read '%s'", path, line);
            selected[number] = 1;
        end
        $fclose(file);
        if (selected.num() == 0)
            $fatal(1, "%s selects no pattern", path);
    endfunction

    function automatic void verdict();
        string mode = parallel ? "parallel" : "serial";
        string text;
        text = $sformatf("mode %s, %0d patterns, %0d unloads, %0d compared bits, %0d masked bits, ",
                         mode, patterns_run, unloads, compared, masked);
        text = {text, $sformatf("%0d mismatches, %0d cycles", mismatches, cycles)};
        if (failed || patterns_run == 0) begin
            $display("DFT RUN FAIL: %s", text);
            $error("pattern run failed");
        end else begin
            $display("DFT RUN PASS: %s", text);
        end
    endfunction

    // ------------------------------------------------------------------------
    // Patterns
    // ------------------------------------------------------------------------
    initial begin
        string   operations_path;
        string   cells_path;
        string   selection_path;
        string   mode;
        string   word;
        string   kind;
        string   name;
        string   inputs;
        string   outputs;
        string   scan_in [CHAINS];
        string   scan_out [CHAINS];
        string   current_name;
        string   unloaded_name;
        int      file;
        int      number;
        int      chain;
        int      count;
        int      current;
        int      unloaded;
        int      next_pattern;
        bit      previous_ran;
        bit      ended;
        action_t action;
        logic [INPUTS-1:0]  level;
        logic [INPUTS-1:0]  pulse;
        logic [OUTPUTS-1:0] value;
        logic [OUTPUTS-1:0] care;
        logic [OUTPUTS-1:0] seen;

        stimulus = '0;
        if (!$value$plusargs("operations=%s", operations_path) || !$value$plusargs("cells=%s", cells_path)
                || !$value$plusargs("mode=%s", mode))
            $fatal(1, "give +operations=FILE +cells=FILE +mode=serial|parallel");
        if (mode != "serial" && mode != "parallel")
            $fatal(1, "mode %s is neither serial nor parallel", mode);
        parallel = mode == "parallel";
        stop_first = $test$plusargs("stop_first");
        select_all = !$value$plusargs("select=%s", selection_path);
        if (!select_all)
            read_selection(selection_path);
        void'($value$plusargs("contents=%s", dft_memory_pkg::contents_file));
        read_cells(cells_path);
`ifdef DFT_PARALLEL_LOAD
        activate_cells();
`endif

        file = $fopen(operations_path, "r");
        if (file == 0)
            $fatal(1, "cannot open %s", operations_path);

        action = RUN;
        previous_ran = 0;
        current = -1;
        next_pattern = 0;
        unloaded = -1;
        ended = 0;
        while (!ended) begin
            if ($fscanf(file, "%s", word) != 1)
                $fatal(1, "%s ends without 'end'", operations_path);
            if (word[0] == "#") begin
                void'($fgets(word, file));
                continue;
            end
            case (word)
                "setup": begin
                    action = RUN;
                end
                "pattern": begin
                    if ($fscanf(file, "%d %s %s", number, kind, name) != 3 || number != next_pattern)
                        $fatal(1, "%s: cannot read pattern %0d", operations_path, next_pattern);
                    next_pattern++;
                    unloaded = previous_ran ? current : -1;
                    unloaded_name = current_name;
                    if (select_all || selected.exists(number)) begin
                        action = RUN;
                        patterns_run++;
                        if (selected.exists(number))
                            selected.delete(number);
                    end else begin
                        action = previous_ran ? UNLOAD : SKIP;
                    end
                    previous_ran = action == RUN;
                    current = number;
                    current_name = {kind, " ", name};
                end
                "final": begin
                    unloaded = previous_ran ? current : -1;
                    unloaded_name = current_name;
                    action = previous_ran ? UNLOAD : SKIP;
                    previous_ran = 0;
                end
                "cycle": begin
                    if ($fscanf(file, "%s %s", inputs, outputs) != 2)
                        $fatal(1, "%s: cannot read a cycle", operations_path);
                    if (action == RUN) begin
                        inputs_of(inputs, level, pulse);
                        outputs_of(outputs, value, care);
                        apply(level, pulse, seen);
                        compare_outputs(seen, value, care, $sformatf("pattern %0d capture", current));
                        finish_on_mismatch();
                    end
                end
                "shift": begin
                    if ($fscanf(file, "%d %s %s", count, inputs, outputs) != 3)
                        $fatal(1, "%s: cannot read a shift", operations_path);
                    for (int c = 0; c < CHAINS; c++)
                        if ($fscanf(file, "%s %d %s", word, chain, scan_in[c]) != 3 || word != "si" || chain != c
                                || scan_in[c].len() != count)
                            $fatal(1, "%s: cannot read scan-in data of chain %0d", operations_path, c);
                    for (int c = 0; c < CHAINS; c++)
                        if ($fscanf(file, "%s %d %s", word, chain, scan_out[c]) != 3 || word != "so" || chain != c
                                || scan_out[c].len() != count)
                            $fatal(1, "%s: cannot read scan-out data of chain %0d", operations_path, c);
                    if (action != SKIP) begin
                        if (unloaded >= 0)
                            unloads++;
                        if (parallel)
                            shift_parallel(count, inputs, outputs, scan_in, scan_out, unloaded, unloaded_name);
                        else
                            shift_serial(count, inputs, outputs, scan_in, scan_out, unloaded, unloaded_name);
                    end
                    unloaded = -1;
                end
                "end": ended = 1;
                default: $fatal(1, "%s: unknown operation '%s'", operations_path, word);
            endcase
        end
        $fclose(file);

        if (!select_all && selected.num() != 0) begin
            foreach (selected[missing])
                $display("SELECTION FAIL: pattern %0d is not in the file", missing);
            failed = 1;
        end

        // Macro contents after the last pattern
        if (dft_memory_pkg::contents_file != "") begin
            ->dft_memory_pkg::check;
            #1;
            $display("MEMORY CHECK: %0d of %0d macros (%0d listed), %0d words compared, %0d mismatches, %0d errors",
                     dft_memory_pkg::macros_checked, dft_memory_pkg::probes, dft_memory_pkg::listed,
                     dft_memory_pkg::words_checked, dft_memory_pkg::word_mismatches,
                     dft_memory_pkg::probe_errors);
            if (dft_memory_pkg::probes == 0 || dft_memory_pkg::macros_checked != dft_memory_pkg::probes
                    || dft_memory_pkg::listed != dft_memory_pkg::probes || dft_memory_pkg::word_mismatches != 0
                    || dft_memory_pkg::probe_errors != 0 || dft_memory_pkg::words_checked == 0)
                failed = 1;
        end

        verdict();
        $finish;
    end

endmodule
