// ============================================================================
// dft_memory_probe.sv : contents of one SRAM macro against its expected words
// ============================================================================

`timescale 1ns/1ps

module dft_memory_probe #(
    parameter string MACRO = "",
    parameter int    WORDS = 256,
    parameter int    WIDTH = 64
) (
    input logic [WIDTH-1:0] memory [WORDS]
);

    localparam int REPORTED = 4;

    string name;

    // Cell name of the macro: partition instance, a slash and the macro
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
                    name = {path.substr(i + 1, last - 1), "/", MACRO};
            end
        dft_memory_pkg::probes++;
    end

    initial begin
        int               file;
        int               found;
        int               macros;
        int               words;
        int               width;
        int               address;
        int               mismatches;
        string            word;
        string            listed;
        logic [WIDTH-1:0] expected;

        @(dft_memory_pkg::check);
        file = $fopen(dft_memory_pkg::contents_file, "r");
        if (file == 0) begin
            $display("MEMORY CHECK FAIL %s: cannot open %s", name, dft_memory_pkg::contents_file);
            dft_memory_pkg::probe_errors++;
        end else begin
            found = 0;
            macros = 0;
            mismatches = 0;
            while ($fscanf(file, "%s", word) == 1) begin
                if (word[0] == "#") begin
                    void'($fgets(word, file));
                    continue;
                end
                if (word != "macro") begin
                    $display("MEMORY CHECK FAIL %s: unexpected '%s' in %s", name, word, dft_memory_pkg::contents_file);
                    dft_memory_pkg::probe_errors++;
                    break;
                end
                macros++;
                if ($fscanf(file, "%s %d %d", listed, words, width) != 3) begin
                    $display("MEMORY CHECK FAIL %s: cannot read a macro line", name);
                    dft_memory_pkg::probe_errors++;
                    break;
                end
                for (int line = 0; line < words; line++) begin
                    if ($fscanf(file, "%d %h", address, expected) != 2) begin
                        $display("MEMORY CHECK FAIL %s: cannot read word %0d of %s", name, line, listed);
                        dft_memory_pkg::probe_errors++;
                        break;
                    end
                    if (listed != name)
                        continue;
                    if (address < 0 || address >= WORDS || width != WIDTH) begin
                        $display("MEMORY CHECK FAIL %s: address %0d or width %0d does not fit the macro",
                                 name, address, width);
                        dft_memory_pkg::probe_errors++;
                        continue;
                    end
                    dft_memory_pkg::words_checked++;
                    if (memory[address] !== expected) begin
                        if (mismatches < REPORTED)
                            $display("MEMORY MISMATCH %s address %0d: expected %h, holds %h",
                                     name, address, expected, memory[address]);
                        mismatches++;
                    end
                end
                if (listed == name) begin
                    found++;
                    if (words != WORDS) begin
                        $display("MEMORY CHECK FAIL %s: %0d words listed of %0d", name, words, WORDS);
                        dft_memory_pkg::probe_errors++;
                    end
                end
            end
            $fclose(file);
            if (macros > dft_memory_pkg::listed)
                dft_memory_pkg::listed = macros;
            if (found != 1) begin
                $display("MEMORY CHECK FAIL %s: listed %0d times", name, found);
                dft_memory_pkg::probe_errors++;
            end else begin
                dft_memory_pkg::macros_checked++;
            end
            dft_memory_pkg::word_mismatches += mismatches;
        end
    end

endmodule
