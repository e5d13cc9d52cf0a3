// ============================================================================
// recovery_count_bind.sv : access counter in every partition
// ============================================================================

bind beacon_group recovery_count u_recovery_count (
    .clk                   (clk_core),
    .rst_n                 (rst_core_n),
    .hw_valid              (hw_valid),

    .running               (u_sequencer.running),
    .frame_end             (u_sequencer.frame_end),
    .cut                   (u_sequencer.cut),
    .slot_valid            (slot_valid),
    .slot_live             (slot_live),
    .kill                  (u_sequencer.kill),
    .state_read            (state_read),
    .state_write           (state_write),

    .mem_enable            ({u_schedule_port.mem_enable, u_message_port.mem_enable,
                             g_state[2].u_port.mem_enable, g_state[1].u_port.mem_enable,
                             g_state[0].u_port.mem_enable}),
    .mem_write             ({u_schedule_port.mem_write, u_message_port.mem_write,
                             g_state[2].u_port.mem_write, g_state[1].u_port.mem_write,
                             g_state[0].u_port.mem_write}),
    .mem_read              ({u_schedule_port.mem_read, u_message_port.mem_read,
                             g_state[2].u_port.mem_read, g_state[1].u_port.mem_read,
                             g_state[0].u_port.mem_read}),
    .mem_address           ({u_schedule_port.mem_address, u_message_port.mem_address,
                             g_state[2].u_port.mem_address, g_state[1].u_port.mem_address,
                             g_state[0].u_port.mem_address}),

    .host_write            ({u_schedule_port.host_accept, u_message_port.host_accept,
                             g_state[2].u_port.host_accept, g_state[1].u_port.host_accept,
                             g_state[0].u_port.host_accept}),
    .message_read          (message_read),
    .message_read_address  (message_read_address),
    .message_write         (u_message_port.write_now),
    .schedule_write        (schedule_accept),

    .step_beacon           (step_beacon),
    .fetch_beacon          (fetch_beacon),
    .oqpsk_fetch           (u_chip_generator.oqpsk_fetch),
    .window_fetch          (u_chip_generator.window_fetch),
    .high_word_fetch       (u_chip_generator.high_word_fetch),
    .step_oqpsk            (u_chip_generator.step_oqpsk),
    .mode_table            (u_chip_generator.mode_table),

    .biphase               (biphase),
    .phase_i               (phase_i),
    .phase_q               (phase_q),
    .coef_quadrature       (slot_valid[AGE_COEF+1]),
    .coef_same             (u_interpolator.coef_next == u_interpolator.coef)
);
