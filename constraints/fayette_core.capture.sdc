# ============================================================================
# fayette_core.capture.sdc : top-level constraints, scan capture mode
# ============================================================================

# ============================================================================
# Mode
# ============================================================================
# Scan capture takes the functional paths on the test clocks
set_case_analysis 0 [get_ports scan_en]
# Test mode passes every reset port straight to its registers
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] fayette_core.test.sdc]
