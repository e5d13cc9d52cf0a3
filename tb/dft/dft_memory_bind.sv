// ============================================================================
// dft_memory_bind.sv : contents probes on the five macros of each partition
// ============================================================================

// The probes read the memory array of the kit's behavioural model, so the
// check sees what the cells hold, not what the read path delivers.
bind beacon_group dft_memory_probe #(.MACRO("g_state[0].u_sram.u_macro")) u_probe_state0 (
    .memory (\g_state[0].u_sram.u_macro .i_SRAM_1P_behavioral_bm_bist.memory)
);

bind beacon_group dft_memory_probe #(.MACRO("g_state[1].u_sram.u_macro")) u_probe_state1 (
    .memory (\g_state[1].u_sram.u_macro .i_SRAM_1P_behavioral_bm_bist.memory)
);

bind beacon_group dft_memory_probe #(.MACRO("g_state[2].u_sram.u_macro")) u_probe_state2 (
    .memory (\g_state[2].u_sram.u_macro .i_SRAM_1P_behavioral_bm_bist.memory)
);

bind beacon_group dft_memory_probe #(.MACRO("u_message_sram.u_macro"), .WIDTH(32)) u_probe_message (
    .memory (\u_message_sram.u_macro .i_SRAM_1P_behavioral_bm_bist.memory)
);

bind beacon_group dft_memory_probe #(.MACRO("u_schedule_sram.u_macro"), .WIDTH(32)) u_probe_schedule (
    .memory (\u_schedule_sram.u_macro .i_SRAM_1P_behavioral_bm_bist.memory)
);
