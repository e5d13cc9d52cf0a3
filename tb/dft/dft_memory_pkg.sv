// ============================================================================
// dft_memory_pkg.sv : common state of the macro contents check
// ============================================================================

package dft_memory_pkg;

    event check;
    string contents_file;
    int probes = 0;
    int listed = 0;
    int macros_checked = 0;
    int words_checked = 0;
    int word_mismatches = 0;
    int probe_errors = 0;

endpackage
