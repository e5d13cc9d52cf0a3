// ============================================================================
// dft_load_port.sv : parallel load driver beside one scan cell
// ============================================================================

`timescale 1ns/1ps

module dft_load_port (
    inout wire data
);

    // Set by the testbench for the cells of the chains only, so that cells
    // on no chain are never driven
    logic active = 1'b0;
    logic value = 1'b0;

    // A supply-strength driver overrides the cell's own strong multiplexer
    // output while a load is enabled and leaves the net to it otherwise
    assign (supply1, supply0) data = (dft_load_pkg::enable && active) ? value : 1'bz;

endmodule
