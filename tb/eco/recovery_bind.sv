// ============================================================================
// recovery_bind.sv : power recovery checks in every partition
// ============================================================================

// Skipped second reads of the message window
bind beacon_group recovery_message_check u_recovery_message (
    .clock         (clk_core),
    .reset_n       (rst_core_n),
    .request       (message_read),
    .address       (message_read_address),
    .step_token    (slot_live[AGE_STEP]),
    .fetch_token   (slot_live[AGE_FETCH]),
    .macro_enable  (u_message_sram.enable),
    .macro_write   (u_message_sram.write),
    .macro_read    (u_message_sram.read),
    .macro_address (u_message_sram.address),
    .data_out      (message_dout),
    .memory        (u_message_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory)
);

// Held schedule words
bind beacon_group recovery_schedule_check u_recovery_schedule (
    .clock         (clk_core),
    .reset_n       (rst_core_n),
    .request       (schedule_read),
    .address       (schedule_read_address),
    .oqpsk_fetch   (u_chip_generator.oqpsk_fetch),
    .slot_valid    (slot_valid),
    .slot_cancel   (slot_cancel),
    .host_write    (schedule_accept),
    .macro_enable  (u_schedule_sram.enable),
    .macro_write   (u_schedule_sram.write),
    .macro_read    (u_schedule_sram.read),
    .macro_address (u_schedule_sram.address),
    .memory        (u_schedule_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory),
    .word0_load    (u_chip_generator.u_word0.load),
    .word1_load    (u_chip_generator.u_word1.load),
    .oqpsk         (u_chip_generator.oqpsk),
    .enable        (u_chip_generator.enable),
    .length        (u_chip_generator.length),
    .code          (u_chip_generator.schedule_word1)
);

// Gated slot pipelines
bind slot_sequencer recovery_stage_check u_recovery_stages (
    .clock              (clk),
    .reset_n            (rst_n),
    .state_read         (state_read),
    .state_read_address (state_read_address),
    .path_next          (path_next),
    .replay_next        (replay_next),
    .frame_index_next   (frame_index_next),
    .slot_valid         (slot_valid),
    .slot_live          (slot_live),
    .slot_address       (slot_address),
    .slot_write_back    (slot_write_back),
    .slot_step          (slot_step),
    .slot_satellite     (slot_satellite),
    .slot_first         (slot_first),
    .slot_last          (slot_last),
    .load_odd           (load_odd),
    .load_even          (load_even)
);

// Gated sine and cosine
bind carrier_rotator recovery_rotator_check u_recovery_rotator (
    .clock   (clk),
    .reset_n (rst_n),
    .phase   (phase),
    .load    (~phase_steady),
    .sine    (sine),
    .cosine  (cosine)
);

// Counts and verdict
bind fayette_tb recovery_report u_recovery_report ();
