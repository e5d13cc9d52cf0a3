# ============================================================================
# budget_reference.tcl : register that the port budgets refer to
# ============================================================================

foreach lib $::env(LIBERTY_FILES) {
    read_liberty $lib
}
if {[info exists ::env(LAYOUT_DB)]} {
    read_db $::env(LAYOUT_DB)
} else {
    read_verilog $::env(NETLIST_FILE)
    link_design $::env(DESIGN)
}
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Reference pins that the budget helper chose while the SDC was read
puts "SINKS [llength [sta::all_registers -clock_pins]]"
foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock pin
    puts "REFERENCE $clock $pin"
}
report_checks -path_delay max -through [get_pins $::env(PROBE_THROUGH)] -to [get_ports $::env(PROBE_PORT)] \
    -format full_clock_expanded -digits 4
