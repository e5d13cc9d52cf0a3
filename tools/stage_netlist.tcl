# ============================================================================
# stage_netlist.tcl : Verilog netlist of a layout stage
# ============================================================================

read_db $::env(DB_FILE)
write_verilog $::env(NETLIST_FILE)
