# ============================================================================
# fayette_core.shift.sdc : top-level constraints, scan shift mode
# ============================================================================

# ============================================================================
# Mode
# ============================================================================
# Scan shift is on
set_case_analysis 1 [get_ports scan_en]
# Test mode passes every reset port straight to its registers
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] fayette_core.test.sdc]
