# ============================================================================
# fayette_core.scan.sdc : scan chain ports by clock domain
# ============================================================================

# Chains 0 to 15 pass through the partitions (chain 4g + c is chain c of
# u_group<g>) and chains 16 to 19 hold the top's own clk_core flops.
set core_chains {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19}
set core_scan_in  [get_ports [lmap chain $core_chains {format {scan_in[%d]} $chain}]]
set core_scan_out [get_ports [lmap chain $core_chains {format {scan_out[%d]} $chain}]]

# Chain 20 shifts on clk_host and chain 21 on clk_apb
set host_scan_in  [get_ports {scan_in[20]}]
set host_scan_out [get_ports {scan_out[20]}]
set apb_scan_in   [get_ports {scan_in[21]}]
set apb_scan_out  [get_ports {scan_out[21]}]
