// ============================================================================
// memory_idle_bind.sv : memory idle monitors in the scan shift benches
// ============================================================================

// The level's own scan_en port is watched, not the pin of each partition,
// so that a broken scan_en tree into a partition shows as an enabled macro
// instead of as a functional cycle. Both scan benches name their DUT u_dut.
bind RM_IHPSG13_1P_256x64_c2_bm_bist memory_idle_monitor u_memory_idle (
    .clock         (A_CLK),
    .memory_enable (A_MEN),
    .bist_enable   (A_BIST_EN),
    .scan_en       (u_dut.scan_en)
);

bind RM_IHPSG13_1P_256x32_c2_bm_bist memory_idle_monitor u_memory_idle (
    .clock         (A_CLK),
    .memory_enable (A_MEN),
    .bist_enable   (A_BIST_EN),
    .scan_en       (u_dut.scan_en)
);

bind scan_shift_checker memory_idle_report u_memory_idle_report (
    .shift_clock (shift_clock),
    .scan_en     (u_dut.scan_en)
);
