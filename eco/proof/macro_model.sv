// ============================================================================
// macro_model.sv : one SRAM macro shared by both designs
// ============================================================================

// The lines are written by the reference's writes alone, and the patched
// design's write pins are proved equal to the reference's. Each design has
// its own output register, loaded on its own enabled reads as the kit's
// model loads it: the line read, or the line written when a write also
// reads, and held in every other cycle.
module macro_model #(
    parameter int WIDTH = 64,

    // 0: no read may be skipped
    // 1: a read may be skipped where the patched output already holds the
    //    line, read last with no write since
    // 2: a read may be skipped, and the registers that hold its data are
    //    proved apart
    parameter int SKIPS = 0
) (
    input  logic             clk,
    input  logic             checking,

    input  logic             reference_enable,
    input  logic             reference_write,
    input  logic             reference_read,
    input  logic [7:0]       reference_address,
    input  logic [WIDTH-1:0] reference_data_in,
    input  logic [WIDTH-1:0] reference_mask,
    input  logic             reference_bist,
    output logic [WIDTH-1:0] reference_data_out,

    input  logic             patched_enable,
    input  logic             patched_write,
    input  logic             patched_read,
    input  logic [7:0]       patched_address,
    input  logic [WIDTH-1:0] patched_data_in,
    input  logic [WIDTH-1:0] patched_mask,
    input  logic             patched_bist,
    output logic [WIDTH-1:0] patched_data_out,

    // Lines that the miter's invariants read
    input  logic [7:0]       probe_address_0,
    output logic [WIDTH-1:0] probe_data_0,
    input  logic [7:0]       probe_address_1,
    output logic [WIDTH-1:0] probe_data_1
);

    logic [WIDTH-1:0] lines [0:255];
    logic [WIDTH-1:0] reference_output;
    logic [WIDTH-1:0] patched_output;
    logic [WIDTH-1:0] written;
    logic             reference_access;
    logic             patched_access;
    logic             skip;
    logic             last_read_held;
    logic [7:0]       last_read_address;

    assign written          = (lines[reference_address] & ~reference_mask) | (reference_data_in & reference_mask);
    assign reference_access = reference_enable & (reference_write | reference_read);
    assign patched_access   = patched_enable & (patched_write | patched_read);

    // Lines and output registers
    always @(posedge clk) begin
        if (reference_enable && reference_write) begin
            lines[reference_address] <= written;
        end
        if (reference_enable && reference_read) begin
            reference_output <= reference_write ? written : lines[reference_address];
        end
        if (patched_enable && patched_read) begin
            patched_output <= patched_write ? written : lines[patched_address];
        end
    end

    // Both output registers stand for the one macro's, so they power up alike
    always @* begin
        if ($initstate) begin
            assume (reference_output == patched_output);
        end
    end

    // Where the outputs are proved equal in every cycle, the patched design
    // reads the reference's, as it does the registers proved equal
    assign reference_data_out = reference_output;
    assign patched_data_out   = (SKIPS < 2) ? reference_output : patched_output;

    assign probe_data_0 = lines[probe_address_0];
    assign probe_data_1 = lines[probe_address_1];

    // Last read of the patched design, while no write has followed it
    always @(posedge clk) begin
        if (patched_enable && patched_write) begin
            last_read_held <= 1'b0;
        end else if (patched_enable && patched_read) begin
            last_read_held    <= 1'b1;
            last_read_address <= patched_address;
        end
    end

    always @* begin
        if ($initstate) begin
            assume (!last_read_held);
        end
    end

    // A skipped read: the reference reads, and the patched macro is idle
    assign skip = reference_enable & reference_read & ~reference_write & ~patched_enable;

    // Pins
    always @* begin
        if (checking) begin
            bist_parked: assert (!reference_bist && !patched_bist);
            write_equal: assert (patched_write == reference_write);
            address_equal: assert (patched_address == reference_address);
            data_equal: assert (patched_data_in == reference_data_in);
            mask_equal: assert (patched_mask == reference_mask);
            write_enable_equal: assert ((patched_enable && patched_write) == (reference_enable && reference_write));
            if (SKIPS == 0) begin
                enable_equal: assert (patched_enable == reference_enable);
                read_equal: assert (patched_read == reference_read);
            end else begin
                enable_or_skip: assert (patched_enable == reference_enable || skip);
                read_or_skip: assert (patched_read == reference_read || skip);
                access_or_skip: assert (patched_access == reference_access || skip);
            end
            if (SKIPS == 1 && skip) begin
                skip_holds_line: assert (patched_output == lines[reference_address]);
                skip_repeats_read: assert (last_read_held && last_read_address == reference_address);
            end
            if (SKIPS < 2) begin
                output_equal: assert (patched_output == reference_output);
            end
        end
    end

endmodule

`default_nettype wire
