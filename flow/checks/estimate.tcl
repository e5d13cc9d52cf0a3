# ============================================================================
# estimate.tcl : netlist and estimated parasitics of a placed level
# ============================================================================

# The Liberty views set the units of the estimates. Without them the
# capacitances come out in farads.
foreach lib $::env(LIBERTY_FILES) {
    read_liberty $lib
}
read_db $::env(STAGE_IN)
source $::env(PLATFORM_DIR)/setRC.tcl

estimate_parasitics -placement -spef_file $::env(SPEF_FILE)
write_verilog $::env(NETLIST_FILE)
