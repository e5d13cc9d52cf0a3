# ============================================================================
# common.sdc : derates, design rules and port environment
# ============================================================================

# ============================================================================
# Derates
# ============================================================================
# 10% early and late at every corner: 5% on-chip variation plus the 5% aging
# derate of the slow corner, held as one figure because sign-off applies one
# derate to every corner.
set_timing_derate -early -cell_delay 0.90
set_timing_derate -late  -cell_delay 1.10
set_timing_derate -early -net_delay  0.90
set_timing_derate -late  -net_delay  1.10

# ============================================================================
# Design rules
# ============================================================================
set_max_transition              0.75 [current_design]
set_max_transition -clock_path  0.40 [all_clocks]
set_max_fanout                  8    [current_design]

# ============================================================================
# Port environment
# ============================================================================
# The flow sets no_port_drivers while it writes the partition's timing views,
# which must not carry the driver's delay into every arc.
if {![info exists ::no_port_drivers] || !$::no_port_drivers} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.05 [all_outputs]
