# ============================================================================
# tree_case_gate_cut.sdc : tree case with the clock gate's test pin cut
# ============================================================================

source [file join [file dirname [info script]] tree_case.sdc]

# A false path that leaves the only clock gate's test pin untimed
set_false_path -to [get_pins clock_gate/SCE]
