# ============================================================================
# beacon_group.shift.sdc : partition constraints, scan shift mode
# ============================================================================

# ============================================================================
# Mode
# ============================================================================
# Scan shift is on
set_case_analysis 1 [get_ports scan_en]
# Test mode passes the reset port straight to the registers
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] beacon_group.test.sdc]
