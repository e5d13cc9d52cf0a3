// ============================================================================
// recovery_schedule_check.sv : held schedule words and skipped reads
// ============================================================================

`timescale 1ns/1ps

module recovery_schedule_check
    import beacon_group_pkg::*;
(
    input logic                 clock,
    input logic                 reset_n,

    // Slot requests and tokens
    input logic                 request,
    input logic [7:0]           address,
    input logic                 oqpsk_fetch,
    input logic [SLOT_AGES-1:0] slot_valid,

    // Events that end every held word
    input logic                 slot_cancel,
    input logic                 host_write,

    // Macro pins and the memory model's array
    input logic                 macro_enable,
    input logic                 macro_write,
    input logic                 macro_read,
    input logic [7:0]           macro_address,
    input logic [31:0]          memory [256],

    // Load enables of the held word registers
    input logic                 word0_load,
    input logic                 word1_load,

    // Schedule fields as the chips take them
    input logic                 oqpsk,
    input logic                 enable,
    input logic [8:0]           length,
    input logic [31:0]          code
);

    localparam int WORD0_USE = AGE_CHIPS - AGE_STEP;
    localparam int WORD1_USE = AGE_CHIPS - AGE_FETCH;

    string  scope;
    int     word0_checked;
    int     word0_skips;
    int     word1_checked;
    int     word1_skips;
    int     word1_biphase;
    int     word0_repeats;
    int     word1_repeats;
    longint cycle = 0;
    bit     reset_seen = 1'b1;

    initial begin
        scope         = recovery_pkg::parent($sformatf("%m"));
        word0_checked = recovery_pkg::register(scope, "schedule_word0", 1'b1);
        word0_skips   = recovery_pkg::register(scope, "schedule_word0_skips", 1'b1);
        word1_checked = recovery_pkg::register(scope, "schedule_word1", 1'b1);
        word1_skips   = recovery_pkg::register(scope, "schedule_word1_skips", 1'b1);
        word1_biphase = recovery_pkg::register(scope, "schedule_word1_biphase", 1'b1);
        word0_repeats = recovery_pkg::register(scope, "schedule_word0_repeats", 1'b1);
        word1_repeats = recovery_pkg::register(scope, "schedule_word1_repeats", 1'b1);
    end

    always @(negedge reset_n)
        reset_seen = 1'b1;

    // ------------------------------------------------------------------------
    // Request history
    // ------------------------------------------------------------------------
    // Values are taken at the falling clock edge. A request in cycle n sets
    // the macro pins in cycle n + 1, and the macro reads at the end of that
    // cycle what the memory holds at this sample. The words are used when
    // the slot's chips load, word 0 four cycles and word 1 three cycles
    // after their requests.
    typedef struct packed {
        bit          request;
        logic [7:0]  address;
        bit          oqpsk;
        bit          clear;
        bit          skipped;
        bit          read;
        logic [31:0] expected;
    } entry_t;

    entry_t history [8];

    // Read whose data each held word register loaded last (word 0 at the
    // low-word age, word 1 at the high-word age), and the last write of each
    // address, by the cycle whose closing edge made them
    bit         source_valid   [2];
    logic [7:0] source_address [2];
    longint     source_cycle   [2];
    longint     write_cycle    [256];

    // Held words as the design must keep them, taken from the real reads at
    // the macro pins rather than from the design's own held flags
    bit         held_valid  [2];
    logic [4:0] held_beacon [2];
    longint     held_cycle  [2];

    initial
        foreach (write_cycle[a])
            write_cycle[a] = -1;

    function automatic string word_name(logic [7:0] word_address);
        return $sformatf("word %0d of beacon %0d", word_address[2:0], word_address[7:3]);
    endfunction

    always @(negedge clock) begin
        entry_t requested;
        entry_t loaded;
        entry_t used;
        int     word;
        bit     biphase;
        bit     repeated;

        cycle++;
        if (!reset_n || reset_seen) begin
            foreach (history[i])
                history[i] = '0;
            source_valid = '{1'b0, 1'b0};
            held_valid   = '{1'b0, 1'b0};
            reset_seen   = !reset_n;
        end else begin
            history[cycle % 8] = '{request: request, address: address, oqpsk: oqpsk_fetch,
                                   clear: slot_cancel || host_write, skipped: 1'b0, read: 1'b0, expected: '0};

            // Pins of the request one cycle back
            requested = history[(cycle - 1) % 8];
            if (requested.request) begin
                word = requested.address[0];
                requested.expected = memory[requested.address];

                // Word 1 of a biphase-L slot is never read, and a held word
                // of the same beacon is not read again
                biphase  = word == 1 && !requested.oqpsk;
                repeated = !biphase && held_valid[word] && held_beacon[word] === requested.address[7:3];

                if (macro_enable && macro_read && !macro_write) begin
                    requested.read = 1'b1;
                    if (macro_address !== requested.address)
                        recovery_pkg::fail(scope, "schedule reads", $sformatf("macro reads %02h, %s requested",
                                           macro_address, word_name(requested.address)));
                    if (biphase)
                        recovery_pkg::fail(scope, "schedule repeats", $sformatf("%s read in a biphase-L slot",
                                           word_name(requested.address)));
                    if (repeated)
                        recovery_pkg::fail(scope, "schedule repeats", $sformatf("%s read again, held from its read %0d cycles before",
                                           word_name(requested.address), cycle - 1 - held_cycle[word]));
                end else if (macro_enable !== 1'b0) begin
                    recovery_pkg::fail(scope, "schedule reads", $sformatf("macro pins enable %b write %b read %b on a read of %s",
                                       macro_enable, macro_write, macro_read, word_name(requested.address)));
                end else begin
                    requested.skipped = 1'b1;
                    if (biphase) begin
                        recovery_pkg::count[word1_biphase]++;
                    end else if (!source_valid[word] || source_address[word] !== requested.address) begin
                        recovery_pkg::fail(scope, "schedule skips", $sformatf("read of %s skipped, the register holds %s",
                                           word_name(requested.address),
                                           source_valid[word] ? word_name(source_address[word]) : "no read"));
                    end else if (write_cycle[requested.address] > source_cycle[word]) begin
                        recovery_pkg::fail(scope, "schedule skips", $sformatf("read of %s skipped, written %0d cycles after the read held",
                                           word_name(requested.address), write_cycle[requested.address] - source_cycle[word]));
                    end
                end
                if (repeated)
                    recovery_pkg::count[word == 0 ? word0_repeats : word1_repeats]++;
                history[(cycle - 1) % 8] = requested;
            end

            // A cut or a host write ends both held words at the coming edge,
            // ahead of a read requested in the same cycle
            if (requested.clear) begin
                held_valid = '{1'b0, 1'b0};
            end else if (requested.request && requested.read) begin
                word = requested.address[0];
                held_valid[word]  = 1'b1;
                held_beacon[word] = requested.address[7:3];
                held_cycle[word]  = cycle - 1;
            end

            // Writes that the macro makes at the coming edge
            if (macro_enable === 1'b1 && macro_write === 1'b1)
                write_cycle[macro_address] = cycle;

            // Held words load at the coming edge from a read two cycles back
            loaded = history[(cycle - 2) % 8];

            // Word registers load only from a real read of their own word
            for (int w = 0; w < 2; w++) begin
                if ((w == 0 ? word0_load : word1_load) !== 1'b1
                    || (loaded.request && loaded.read && loaded.address[2:0] === 3'(w)))
                    continue;
                if (!loaded.request)
                    recovery_pkg::fail(scope, "schedule repeats", $sformatf("word %0d register loads with no read two cycles before", w));
                else if (!loaded.read)
                    recovery_pkg::fail(scope, "schedule repeats", $sformatf("word %0d register loads from the skipped read of %s",
                                       w, word_name(loaded.address)));
                else
                    recovery_pkg::fail(scope, "schedule repeats", $sformatf("word %0d register loads from the read of %s",
                                       w, word_name(loaded.address)));
            end

            // Source of each held register
            if (loaded.request && loaded.read) begin
                word = loaded.address[0];
                if ((word == 0 && slot_valid[AGE_LOW_WORD]) || (word == 1 && slot_valid[AGE_HIGH_WORD])) begin
                    source_valid[word]   = 1'b1;
                    source_address[word] = loaded.address;
                    source_cycle[word]   = cycle - 1;
                end
            end

            // Fields that the slot's chips take at the coming edge
            if (slot_valid[AGE_CHIPS]) begin
                used = history[(cycle - WORD0_USE) % 8];
                if (!used.request || used.address[2:0] !== 3'd0) begin
                    recovery_pkg::fail(scope, "schedule word 0", "chips load with no read of word 0 in the slot");
                end else begin
                    recovery_pkg::count[word0_checked]++;
                    if (used.skipped)
                        recovery_pkg::count[word0_skips]++;
                    if ({enable, length} !== {used.expected[31], used.expected[8:0]})
                        recovery_pkg::fail(scope, "schedule word 0", $sformatf("%s (%s read): enable %b length %0d, the memory holds %b and %0d",
                                           word_name(used.address), recovery_pkg::choose(used.skipped, "skipped", "real"),
                                           enable, length, used.expected[31], used.expected[8:0]));
                end

                // Word 1 is the spreading code, which only OQPSK uses
                used = history[(cycle - WORD1_USE) % 8];
                if (!used.request || used.address[2:0] !== 3'd1) begin
                    recovery_pkg::fail(scope, "schedule word 1", "chips load with no read of word 1 in the slot");
                end else if (oqpsk) begin
                    recovery_pkg::count[word1_checked]++;
                    if (used.skipped)
                        recovery_pkg::count[word1_skips]++;
                    if (code !== used.expected)
                        recovery_pkg::fail(scope, "schedule word 1", $sformatf("%s (%s read): code %08h, the memory holds %08h",
                                           word_name(used.address), recovery_pkg::choose(used.skipped, "skipped", "real"),
                                           code, used.expected));
                end
            end
        end
    end

endmodule
