# ============================================================================
# beacon_group.capture.sdc : partition constraints, scan capture mode
# ============================================================================

# ============================================================================
# Mode
# ============================================================================
# Scan capture takes the functional paths on the test clock
set_case_analysis 0 [get_ports scan_en]
# Test mode passes the reset port straight to the registers
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] beacon_group.test.sdc]
