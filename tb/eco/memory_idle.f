// ============================================================================
// memory_idle.f : sources of the memory idle check
// ============================================================================

memory_idle_pkg.sv
memory_idle_monitor.sv
memory_idle_report.sv
memory_idle_bind.sv
