// ============================================================================
// macro_count_bind.sv : access counters on the five macros of each partition
// ============================================================================

// Bound into the partition's routed netlist, so that every instance counts
// its own macros against its own frame_start port. Only the path-state
// macros have write-backs, and every write to the other two is the host's.
bind beacon_group macro_counter #(.MACRO("g_state[0].u_sram.u_macro")) u_count_state0 (
    .clock         (\g_state[0].u_sram.u_macro .A_CLK),
    .frame_start   (frame_start),
    .memory_enable (\g_state[0].u_sram.u_macro .A_MEN),
    .write_enable  (\g_state[0].u_sram.u_macro .A_WEN),
    .read_enable   (\g_state[0].u_sram.u_macro .A_REN),
    .bist_enable   (\g_state[0].u_sram.u_macro .A_BIST_EN),
    .address       (\g_state[0].u_sram.u_macro .A_ADDR)
);

bind beacon_group macro_counter #(.MACRO("g_state[1].u_sram.u_macro")) u_count_state1 (
    .clock         (\g_state[1].u_sram.u_macro .A_CLK),
    .frame_start   (frame_start),
    .memory_enable (\g_state[1].u_sram.u_macro .A_MEN),
    .write_enable  (\g_state[1].u_sram.u_macro .A_WEN),
    .read_enable   (\g_state[1].u_sram.u_macro .A_REN),
    .bist_enable   (\g_state[1].u_sram.u_macro .A_BIST_EN),
    .address       (\g_state[1].u_sram.u_macro .A_ADDR)
);

bind beacon_group macro_counter #(.MACRO("g_state[2].u_sram.u_macro")) u_count_state2 (
    .clock         (\g_state[2].u_sram.u_macro .A_CLK),
    .frame_start   (frame_start),
    .memory_enable (\g_state[2].u_sram.u_macro .A_MEN),
    .write_enable  (\g_state[2].u_sram.u_macro .A_WEN),
    .read_enable   (\g_state[2].u_sram.u_macro .A_REN),
    .bist_enable   (\g_state[2].u_sram.u_macro .A_BIST_EN),
    .address       (\g_state[2].u_sram.u_macro .A_ADDR)
);

bind beacon_group macro_counter #(.MACRO("u_message_sram.u_macro"), .WRITE_BACKS(0)) u_count_message (
    .clock         (\u_message_sram.u_macro .A_CLK),
    .frame_start   (frame_start),
    .memory_enable (\u_message_sram.u_macro .A_MEN),
    .write_enable  (\u_message_sram.u_macro .A_WEN),
    .read_enable   (\u_message_sram.u_macro .A_REN),
    .bist_enable   (\u_message_sram.u_macro .A_BIST_EN),
    .address       (\u_message_sram.u_macro .A_ADDR)
);

bind beacon_group macro_counter #(.MACRO("u_schedule_sram.u_macro"), .WRITE_BACKS(0)) u_count_schedule (
    .clock         (\u_schedule_sram.u_macro .A_CLK),
    .frame_start   (frame_start),
    .memory_enable (\u_schedule_sram.u_macro .A_MEN),
    .write_enable  (\u_schedule_sram.u_macro .A_WEN),
    .read_enable   (\u_schedule_sram.u_macro .A_REN),
    .bist_enable   (\u_schedule_sram.u_macro .A_BIST_EN),
    .address       (\u_schedule_sram.u_macro .A_ADDR)
);
