# ============================================================================
# detail_route.tcl : fill cells and detailed routes
# ============================================================================

source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/$stage_corners

set corners {slow fast}
open_corners $corners

set clock_layer_min Metal4
set clock_layer_max Metal5
set_layer_limits
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$clock_layer_max

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Plain fill only: the kit's decap cells break rule M1.b beside some cells.
# Fill goes in before the routes, which then see its rails.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect
check_cells
check_supply

# ----------------------------------------------------------------------------
# Routes
# ----------------------------------------------------------------------------
set drc_report $::env(STAGE_OUT).drc.rpt
detailed_route -output_drc $drc_report -verbose 1

set violations [router_violations $drc_report]
set antenna_violations [check_antennas]

set stream [open $::env(STAGE_OUT).rpt w]
puts $stream [format "%-24s %12d" "router violations" $violations]
puts $stream [format "%-24s %12d" "antenna violations" $antenna_violations]
close $stream

save_stage

if {$violations > 0 || $antenna_violations > 0} {
    fail "the routes hold $violations router violations and $antenna_violations antenna violations"
}
