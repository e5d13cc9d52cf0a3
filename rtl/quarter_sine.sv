// ============================================================================
// quarter_sine.sv : sine of a 10-bit phase from the quarter wave
// ============================================================================

module quarter_sine
    import beacon_tables_pkg::*;
(
    input  logic [9:0]  phase,
    output logic [12:0] value
);

    logic [7:0]            index;
    logic [SINE_WIDTH-1:0] magnitude;

    // Second and fourth quadrants run the table backwards, 255 - i
    assign index     = phase[8] ? ~phase[7:0] : phase[7:0];
    assign magnitude = QUARTER_SINE[index];
    assign value     = phase[9] ? 13'd0 - {1'b0, magnitude} : {1'b0, magnitude};

endmodule
