// ============================================================================
// recovery_miter.sv : release 1.4's partition against release 1.3's
// ============================================================================

`default_nettype none

module recovery_miter (
    input  logic        clk_core,
    input  logic        frame_start,
    input  logic        frame_swap,
    input  logic        hw_valid,
    input  logic [2:0]  hw_target,
    input  logic [7:0]  hw_addr,
    input  logic [63:0] hw_data,
    input  logic [3:0]  scan_in
);

    // ------------------------------------------------------------------------
    // Reset and clock
    // ------------------------------------------------------------------------
    // Reset is asserted in the first cycle and released for good after it.
    logic started = 1'b0;
    logic rst_core_n;
    logic checking;

    always @(posedge clk_core) begin
        started <= 1'b1;
    end

    assign rst_core_n = started;
    assign checking   = started;

    // Every register steps once a cycle in this model, so the clock input
    // is read only by the clock gates' latches. It is held low, which keeps
    // them transparent: a gated register then loads where its enable was
    // high in the cycle before the edge, as the latch holds it.
    always @* begin
        assume (!clk_core);
    end

    `include "designs.svh"

    // Slot tokens by age
    logic [21:0] valid;

    assign valid = reference__u_sequencer__slot_valid;

    // ------------------------------------------------------------------------
    // Macros
    // ------------------------------------------------------------------------
    macro_model #(
        .WIDTH (64),
        .SKIPS (0)
    ) u_state0 (
        .clk                (clk_core),
        .checking           (checking),
        .reference_enable   (reference__g_state_0__u_sram__u_macro__A_MEN),
        .reference_write    (reference__g_state_0__u_sram__u_macro__A_WEN),
        .reference_read     (reference__g_state_0__u_sram__u_macro__A_REN),
        .reference_address  (reference__g_state_0__u_sram__u_macro__A_ADDR),
        .reference_data_in  (reference__g_state_0__u_sram__u_macro__A_DIN),
        .reference_mask     (reference__g_state_0__u_sram__u_macro__A_BM),
        .reference_bist     (reference__g_state_0__u_sram__u_macro__A_BIST_EN),
        .reference_data_out (reference__g_state_0__u_sram__u_macro__A_DOUT),
        .patched_enable     (patched__g_state_0__u_sram__u_macro__A_MEN),
        .patched_write      (patched__g_state_0__u_sram__u_macro__A_WEN),
        .patched_read       (patched__g_state_0__u_sram__u_macro__A_REN),
        .patched_address    (patched__g_state_0__u_sram__u_macro__A_ADDR),
        .patched_data_in    (patched__g_state_0__u_sram__u_macro__A_DIN),
        .patched_mask       (patched__g_state_0__u_sram__u_macro__A_BM),
        .patched_bist       (patched__g_state_0__u_sram__u_macro__A_BIST_EN),
        .patched_data_out   (patched__g_state_0__u_sram__u_macro__A_DOUT),
        .probe_address_0    (8'd0),
        .probe_data_0       (),
        .probe_address_1    (8'd0),
        .probe_data_1       ()
    );

    macro_model #(
        .WIDTH (64),
        .SKIPS (0)
    ) u_state1 (
        .clk                (clk_core),
        .checking           (checking),
        .reference_enable   (reference__g_state_1__u_sram__u_macro__A_MEN),
        .reference_write    (reference__g_state_1__u_sram__u_macro__A_WEN),
        .reference_read     (reference__g_state_1__u_sram__u_macro__A_REN),
        .reference_address  (reference__g_state_1__u_sram__u_macro__A_ADDR),
        .reference_data_in  (reference__g_state_1__u_sram__u_macro__A_DIN),
        .reference_mask     (reference__g_state_1__u_sram__u_macro__A_BM),
        .reference_bist     (reference__g_state_1__u_sram__u_macro__A_BIST_EN),
        .reference_data_out (reference__g_state_1__u_sram__u_macro__A_DOUT),
        .patched_enable     (patched__g_state_1__u_sram__u_macro__A_MEN),
        .patched_write      (patched__g_state_1__u_sram__u_macro__A_WEN),
        .patched_read       (patched__g_state_1__u_sram__u_macro__A_REN),
        .patched_address    (patched__g_state_1__u_sram__u_macro__A_ADDR),
        .patched_data_in    (patched__g_state_1__u_sram__u_macro__A_DIN),
        .patched_mask       (patched__g_state_1__u_sram__u_macro__A_BM),
        .patched_bist       (patched__g_state_1__u_sram__u_macro__A_BIST_EN),
        .patched_data_out   (patched__g_state_1__u_sram__u_macro__A_DOUT),
        .probe_address_0    (8'd0),
        .probe_data_0       (),
        .probe_address_1    (8'd0),
        .probe_data_1       ()
    );

    macro_model #(
        .WIDTH (64),
        .SKIPS (0)
    ) u_state2 (
        .clk                (clk_core),
        .checking           (checking),
        .reference_enable   (reference__g_state_2__u_sram__u_macro__A_MEN),
        .reference_write    (reference__g_state_2__u_sram__u_macro__A_WEN),
        .reference_read     (reference__g_state_2__u_sram__u_macro__A_REN),
        .reference_address  (reference__g_state_2__u_sram__u_macro__A_ADDR),
        .reference_data_in  (reference__g_state_2__u_sram__u_macro__A_DIN),
        .reference_mask     (reference__g_state_2__u_sram__u_macro__A_BM),
        .reference_bist     (reference__g_state_2__u_sram__u_macro__A_BIST_EN),
        .reference_data_out (reference__g_state_2__u_sram__u_macro__A_DOUT),
        .patched_enable     (patched__g_state_2__u_sram__u_macro__A_MEN),
        .patched_write      (patched__g_state_2__u_sram__u_macro__A_WEN),
        .patched_read       (patched__g_state_2__u_sram__u_macro__A_REN),
        .patched_address    (patched__g_state_2__u_sram__u_macro__A_ADDR),
        .patched_data_in    (patched__g_state_2__u_sram__u_macro__A_DIN),
        .patched_mask       (patched__g_state_2__u_sram__u_macro__A_BM),
        .patched_bist       (patched__g_state_2__u_sram__u_macro__A_BIST_EN),
        .patched_data_out   (patched__g_state_2__u_sram__u_macro__A_DOUT),
        .probe_address_0    (8'd0),
        .probe_data_0       (),
        .probe_address_1    (8'd0),
        .probe_data_1       ()
    );

    // Message macro: a read of the line that the output holds is skipped

    macro_model #(
        .WIDTH (32),
        .SKIPS (1)
    ) u_message (
        .clk                (clk_core),
        .checking           (checking),
        .reference_enable   (reference__u_message_sram__u_macro__A_MEN),
        .reference_write    (reference__u_message_sram__u_macro__A_WEN),
        .reference_read     (reference__u_message_sram__u_macro__A_REN),
        .reference_address  (reference__u_message_sram__u_macro__A_ADDR),
        .reference_data_in  (reference__u_message_sram__u_macro__A_DIN),
        .reference_mask     (reference__u_message_sram__u_macro__A_BM),
        .reference_bist     (reference__u_message_sram__u_macro__A_BIST_EN),
        .reference_data_out (reference__u_message_sram__u_macro__A_DOUT),
        .patched_enable     (patched__u_message_sram__u_macro__A_MEN),
        .patched_write      (patched__u_message_sram__u_macro__A_WEN),
        .patched_read       (patched__u_message_sram__u_macro__A_REN),
        .patched_address    (patched__u_message_sram__u_macro__A_ADDR),
        .patched_data_in    (patched__u_message_sram__u_macro__A_DIN),
        .patched_mask       (patched__u_message_sram__u_macro__A_BM),
        .patched_bist       (patched__u_message_sram__u_macro__A_BIST_EN),
        .patched_data_out   (patched__u_message_sram__u_macro__A_DOUT),
        .probe_address_0    (8'd0),
        .probe_data_0       (),
        .probe_address_1    (8'd0),
        .probe_data_1       ()
    );

    // Schedule macro: reads of held words are skipped
    logic [31:0] schedule_word0_line;
    logic [31:0] schedule_word1_line;

    macro_model #(
        .WIDTH (32),
        .SKIPS (2)
    ) u_schedule (
        .clk                (clk_core),
        .checking           (checking),
        .reference_enable   (reference__u_schedule_sram__u_macro__A_MEN),
        .reference_write    (reference__u_schedule_sram__u_macro__A_WEN),
        .reference_read     (reference__u_schedule_sram__u_macro__A_REN),
        .reference_address  (reference__u_schedule_sram__u_macro__A_ADDR),
        .reference_data_in  (reference__u_schedule_sram__u_macro__A_DIN),
        .reference_mask     (reference__u_schedule_sram__u_macro__A_BM),
        .reference_bist     (reference__u_schedule_sram__u_macro__A_BIST_EN),
        .reference_data_out (reference__u_schedule_sram__u_macro__A_DOUT),
        .patched_enable     (patched__u_schedule_sram__u_macro__A_MEN),
        .patched_write      (patched__u_schedule_sram__u_macro__A_WEN),
        .patched_read       (patched__u_schedule_sram__u_macro__A_REN),
        .patched_address    (patched__u_schedule_sram__u_macro__A_ADDR),
        .patched_data_in    (patched__u_schedule_sram__u_macro__A_DIN),
        .patched_mask       (patched__u_schedule_sram__u_macro__A_BM),
        .patched_bist       (patched__u_schedule_sram__u_macro__A_BIST_EN),
        .patched_data_out   (patched__u_schedule_sram__u_macro__A_DOUT),
        .probe_address_0    ({patched__u_chip_generator__word0_beacon, 3'd0}),
        .probe_data_0       (schedule_word0_line),
        .probe_address_1    ({patched__u_chip_generator__word1_beacon, 3'd1}),
        .probe_data_1       (schedule_word1_line)
    );

    // ------------------------------------------------------------------------
    // Outputs
    // ------------------------------------------------------------------------
    always @* begin
        if (checking) begin
            psum_valid_equal: assert (patched__psum_valid == reference__psum_valid);
            psum_data_equal: assert (patched__psum_data == reference__psum_data);
            scan_out_equal: assert (patched__scan_out == reference__scan_out);
        end
    end

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------
    `include "registers.svh"

    // Reads are issued in even frame cycles and a restart cancels the tokens
    // of the frame that it cuts, so no two slot tokens are one age apart.
    // The gated stages and the held words rely on it.
    always @* begin
        if (checking) begin
            tokens_apart: assert ((valid & (valid >> 1)) == 22'd0);
        end
    end

    // ------------------------------------------------------------------------
    // Schedule words held between reads
    // ------------------------------------------------------------------------
    logic       schedule_read_pins;
    logic       schedule_write_pins;
    logic       word0_held;
    logic       word1_held;
    logic [1:0] word0_pending;
    logic [1:0] word1_pending;

    assign schedule_read_pins  = patched__u_schedule_sram__u_macro__A_MEN & patched__u_schedule_sram__u_macro__A_REN;
    assign schedule_write_pins = patched__u_schedule_sram__u_macro__A_MEN & patched__u_schedule_sram__u_macro__A_WEN;
    assign word0_held          = patched__u_chip_generator__word0_held;
    assign word1_held          = patched__u_chip_generator__word1_held;
    assign word0_pending       = patched__u_chip_generator__word0_pending;
    assign word1_pending       = patched__u_chip_generator__word1_pending;

    // A pending read belongs to a token that is still valid
    always @* begin
        if (checking) begin
            word0_pending_valid: assert (!word0_pending[0] || valid[3]);
            word1_pending_valid: assert (!word1_pending[0] || valid[4]);
        end
    end

    // A held word is on its way from the macro (read at the pins, then on
    // the macro's output in the cycle where its stage loads it), or its
    // register holds the fields of the line
    always @* begin
        if (checking) begin
            if (word0_held) begin
                word0_not_written: assert (!schedule_write_pins);
                word0_line_held: assert ((word0_pending[0]
                                          && schedule_read_pins
                                          && patched__u_schedule_sram__u_macro__A_ADDR
                                             == {patched__u_chip_generator__word0_beacon, 3'd0})
                                         || (word0_pending[1]
                                             && valid[4]
                                             && patched__u_schedule_sram__u_macro__A_DOUT == schedule_word0_line)
                                         || (word0_pending == 2'b00
                                             && patched__u_chip_generator__u_word0__q
                                                == {schedule_word0_line[31], schedule_word0_line[8:0]}));
            end
            if (word1_held) begin
                word1_not_written: assert (!schedule_write_pins);
                word1_line_held: assert ((word1_pending[0]
                                          && schedule_read_pins
                                          && patched__u_schedule_sram__u_macro__A_ADDR
                                             == {patched__u_chip_generator__word1_beacon, 3'd1})
                                         || (word1_pending[1]
                                             && valid[5]
                                             && patched__u_schedule_sram__u_macro__A_DOUT == schedule_word1_line)
                                         || (word1_pending == 2'b00
                                             && patched__u_chip_generator__u_word1__q == schedule_word1_line));
            end
        end
    end

endmodule

`default_nettype wire
