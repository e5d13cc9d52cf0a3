// ============================================================================
// recovery_rotator_check.sv : gated sine and cosine against ungated copies
// ============================================================================

`timescale 1ns/1ps

module recovery_rotator_check (
    input logic        clock,
    input logic        reset_n,
    input logic [9:0]  phase,
    input logic        load,
    input logic [12:0] sine,
    input logic [12:0] cosine
);

    string scope;
    int    cycles_checked;
    int    held_checked;
    bit    loaded;

    initial begin
        scope          = recovery_pkg::parent($sformatf("%m"));
        cycles_checked = recovery_pkg::register(scope, "sine_cosine", 1'b1);
        held_checked   = recovery_pkg::register(scope, "sine_cosine_held", 1'b1);
    end

    // ------------------------------------------------------------------------
    // Ungated registers
    // ------------------------------------------------------------------------
    // As release 1.3 had them: the quarter wave of the phase, loaded at
    // every clock edge
    logic [12:0] sine_value;
    logic [12:0] cosine_value;
    logic [12:0] sine_ungated;
    logic [12:0] cosine_ungated;

    quarter_sine u_sine (
        .phase (phase),
        .value (sine_value)
    );

    quarter_sine u_cosine (
        .phase (phase + 10'd256),
        .value (cosine_value)
    );

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            sine_ungated   <= '0;
            cosine_ungated <= '0;
            loaded         <= 1'b1;
        end else begin
            sine_ungated   <= sine_value;
            cosine_ungated <= cosine_value;
            loaded         <= load;
        end
    end

    // ------------------------------------------------------------------------
    // Comparison in every cycle
    // ------------------------------------------------------------------------
    always @(negedge clock) begin
        if (reset_n) begin
            recovery_pkg::count[cycles_checked]++;
            if (!loaded)
                recovery_pkg::count[held_checked]++;
            if (sine !== sine_ungated || cosine !== cosine_ungated)
                recovery_pkg::fail(scope, "sine and cosine", $sformatf("%s sine %04h cosine %04h, ungated %04h and %04h",
                                   recovery_pkg::choose(loaded, "loaded", "held"), sine, cosine, sine_ungated, cosine_ungated));
        end
    end

endmodule
