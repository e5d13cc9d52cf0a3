// ============================================================================
// recovery_message_check.sv : skipped reads of the message macro
// ============================================================================

`timescale 1ns/1ps

module recovery_message_check (
    input logic        clock,
    input logic        reset_n,

    // Slot requests, with the slot's first read at the step token and its
    // second at the fetch token
    input logic        request,
    input logic [7:0]  address,
    input logic        step_token,
    input logic        fetch_token,

    // Macro pins and the memory model's array
    input logic        macro_enable,
    input logic        macro_write,
    input logic        macro_read,
    input logic [7:0]  macro_address,
    input logic [31:0] data_out,
    input logic [31:0] memory [256]
);

    string  scope;
    int     reads_checked;
    int     skips_checked;
    int     repeats_checked;
    longint cycle = 0;
    bit     reset_seen = 1'b1;

    initial begin
        scope           = recovery_pkg::parent($sformatf("%m"));
        reads_checked   = recovery_pkg::register(scope, "message_reads", 1'b1);
        skips_checked   = recovery_pkg::register(scope, "message_skips", 1'b1);
        repeats_checked = recovery_pkg::register(scope, "message_repeats", 1'b1);
    end

    always @(negedge reset_n)
        reset_seen = 1'b1;

    // ------------------------------------------------------------------------
    // Request history
    // ------------------------------------------------------------------------
    // Every value is taken at the falling clock edge, where all of a cycle's
    // registers have settled. A request in cycle n sets the macro pins in
    // cycle n + 1, the macro acts at the end of that cycle, and the design
    // takes the data in cycle n + 2.
    typedef struct packed {
        bit          request;
        logic [7:0]  address;
        bit          first;
        bit          second;
        bit          read;
        bit          skipped;
        logic [31:0] expected;
    } entry_t;

    entry_t history [4];

    // Last read of the macro, whose data its output holds, and the last
    // write of each address, by the cycle whose closing edge made it
    bit         read_held;
    logic [7:0] read_address;
    longint     read_cycle;
    longint     write_cycle [256];

    initial
        foreach (write_cycle[a])
            write_cycle[a] = -1;

    always @(negedge clock) begin
        entry_t requested;
        entry_t previous;
        entry_t used;
        bit     repeated;

        cycle++;
        if (!reset_n || reset_seen) begin
            foreach (history[i])
                history[i] = '0;
            read_held  = 1'b0;
            reset_seen = !reset_n;
        end else begin
            history[cycle % 4] = '{request: request, address: address, first: step_token, second: fetch_token,
                                   read: 1'b0, skipped: 1'b0, expected: '0};

            // Pins of the request one cycle back
            requested = history[(cycle - 1) % 4];
            previous  = history[(cycle - 2) % 4];
            if (requested.request) begin
                requested.expected = memory[requested.address];

                // The slot's second read repeats its first when both name one
                // word, the first was a real read, and nothing came between
                repeated = requested.second && previous.request && previous.first && previous.read
                           && previous.address === requested.address;

                if (macro_enable && macro_read && !macro_write) begin
                    requested.read = 1'b1;
                    if (macro_address !== requested.address)
                        recovery_pkg::fail(scope, "message reads", $sformatf("macro reads %02h, %02h requested",
                                           macro_address, requested.address));
                    if (repeated)
                        recovery_pkg::fail(scope, "message repeats", $sformatf("second read of %02h enables the macro, the slot's first read took the same word",
                                           requested.address));
                end else if (macro_enable !== 1'b0) begin
                    recovery_pkg::fail(scope, "message reads", $sformatf("macro pins enable %b write %b read %b on a read of %02h",
                                       macro_enable, macro_write, macro_read, requested.address));
                end else begin
                    requested.skipped = 1'b1;
                    if (!requested.second)
                        recovery_pkg::fail(scope, "message skips", $sformatf("read of %02h skipped, which is not a slot's second read",
                                           requested.address));
                    else if (!previous.request || !previous.first || !previous.read)
                        recovery_pkg::fail(scope, "message skips", $sformatf("second read of %02h skipped with no real first read in the cycle before",
                                           requested.address));
                    else if (previous.address !== requested.address)
                        recovery_pkg::fail(scope, "message skips", $sformatf("second read of %02h skipped, the slot's first read took %02h",
                                           requested.address, previous.address));
                    else if (!read_held || read_address !== requested.address)
                        recovery_pkg::fail(scope, "message skips", $sformatf("read of %02h skipped, the macro output holds %s",
                                           requested.address, read_held ? $sformatf("%02h", read_address) : "no read"));
                    else if (write_cycle[requested.address] > read_cycle)
                        recovery_pkg::fail(scope, "message skips", $sformatf("read of %02h skipped, written %0d cycles after its last read",
                                           requested.address, write_cycle[requested.address] - read_cycle));
                end
                if (repeated)
                    recovery_pkg::count[repeats_checked]++;
                history[(cycle - 1) % 4] = requested;
            end

            // Reads and writes that the macro makes at the coming edge
            if (macro_enable === 1'b1 && macro_write === 1'b1) begin
                write_cycle[macro_address] = cycle;
                if (macro_read === 1'b1)
                    read_held = 1'b0;
            end else if (macro_enable === 1'b1 && macro_read === 1'b1) begin
                read_held    = 1'b1;
                read_address = macro_address;
                read_cycle   = cycle;
            end

            // Data of the request two cycles back, as the design takes it
            used = history[(cycle - 2) % 4];
            if (used.request) begin
                recovery_pkg::count[reads_checked]++;
                if (used.skipped)
                    recovery_pkg::count[skips_checked]++;
                if (data_out !== used.expected)
                    recovery_pkg::fail(scope, recovery_pkg::choose(used.skipped, "message skips", "message reads"),
                                       $sformatf("%s read of %02h gives %08h, the memory holds %08h",
                                                 recovery_pkg::choose(used.skipped, "skipped", "real"), used.address,
                                                 data_out, used.expected));
            end
        end
    end

endmodule
