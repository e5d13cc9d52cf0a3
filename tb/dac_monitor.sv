// ============================================================================
// dac_monitor.sv : output channel timing and sample checks
// ============================================================================

module dac_monitor
    import fayette_tb_pkg::*;
(
    input logic        clk_core,
    input logic        rst_core_n,
    input logic [15:0] dac0_i,
    input logic [15:0] dac0_q,
    input logic        dac0_frame,
    input logic [15:0] dac1_i,
    input logic [15:0] dac1_q,
    input logic        dac1_frame,
    input logic [15:0] dac2_i,
    input logic [15:0] dac2_q,
    input logic        dac2_frame,
    input logic [15:0] dac3_i,
    input logic [15:0] dac3_q,
    input logic        dac3_frame
);

    sample_t    held = '0;
    sample_t    seen;
    logic [3:0] frame_seen;
    bit         due;
    int         regime_index;
    int         frame;
    longint     key;
    string      names[8] = '{"dac0_i", "dac0_q", "dac1_i", "dac1_q", "dac2_i", "dac2_q", "dac3_i", "dac3_q"};

    assign seen       = {dac3_q, dac3_i, dac2_q, dac2_i, dac1_q, dac1_i, dac0_q, dac0_i};
    assign frame_seen = {dac3_frame, dac2_frame, dac1_frame, dac0_frame};

    // Interface section 2.1: a core reset ends every frame in flight
    always @(negedge rst_core_n)
        core_reset_applied();

    always @(negedge rst_core_n) begin
        #0.001;
        if (judging && (frame_seen !== 4'b0000 || seen !== '0))
            fail("dacN outputs are not 0 once rst_core_n is asserted");
    end

    // Judged in the middle of every cycle
    always @(negedge clk_core) begin
        if (judging)
            judge_cycle(core_edge);
        else
            held = seen;
    end

    task automatic judge_cycle(longint at_edge);
        if (rst_core_n !== 1'b1) begin
            if (frame_seen !== 4'b0000 || seen !== '0)
                fail("dacN outputs are not 0 while rst_core_n is asserted");
            held = '0;
            return;
        end

        prune_regimes(at_edge);
        due = pulse_due(at_edge, regime_index, frame);

        // Interface section 5.2: dacN_frame is 1 for the sample's cycle only
        if (frame_seen !== {4{due}}) begin
            if (due)
                fail($sformatf("dacN_frame is %b, the sample of regime %0d frame %0d is due in this cycle (epoch edge %0d)",
                               frame_seen, regime_index, frame, regimes[regime_index].start));
            else
                fail($sformatf("dacN_frame is %b in a cycle with no sample due", frame_seen));
        end

        if (!due) begin
            for (int i = 0; i < 8; i++)
                if (seen[i] !== held[i])
                    fail($sformatf("%s changed from %0d to %0d between frames", names[i], $signed(held[i]), $signed(seen[i])));
            held = seen;
            return;
        end

        held = seen;
        if (recording) begin
            pulse_edge.push_back(at_edge);
            pulse_value.push_back(seen);
        end

        // A segment with every beacon disabled plays silence
        if (regimes[regime_index].case_id == SILENT_CASE) begin
            if (seen !== '0)
                fail($sformatf("a silent segment gives a nonzero sample in frame %0d: %0d %0d %0d %0d %0d %0d %0d %0d", frame,
                               $signed(seen[0]), $signed(seen[1]), $signed(seen[2]), $signed(seen[3]),
                               $signed(seen[4]), $signed(seen[5]), $signed(seen[6]), $signed(seen[7])));
            return;
        end

        // Values of the case under way, up to its end
        if (regimes[regime_index].case_id != case_id || case_id == 0 || at_edge >= case_end)
            return;
        key = sample_key(regimes[regime_index].epoch, frame);
        if (!expected_sample.exists(key)) begin
            fail($sformatf("case %s: a sample appears for epoch %0d frame %0d, which the model does not list",
                           case_name, regimes[regime_index].epoch, frame));
            return;
        end
        expected_seen[key] = 1;
        pulse_checked++;
        for (int i = 0; i < 8; i++) begin
            if (seen[i] !== expected_sample[key][i]) begin
                sample_mismatches++;
                fail($sformatf("case %s epoch %0d frame %0d: %s is %0d, the model gives %0d",
                               case_name, regimes[regime_index].epoch, frame, names[i],
                               $signed(seen[i]), $signed(expected_sample[key][i])));
            end
        end
    endtask

endmodule
