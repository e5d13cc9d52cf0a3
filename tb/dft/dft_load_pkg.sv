// ============================================================================
// dft_load_pkg.sv : enable of the parallel scan load
// ============================================================================

package dft_load_pkg;

    bit enable = 1'b0;

endpackage
