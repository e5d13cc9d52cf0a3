# ============================================================================
# congestion.tcl : gcell edges over capacity in a fresh global route
# ============================================================================

source $::env(FLOW_DIR)/common/open.tcl

read_db $::env(CONGESTION_DB)

set clock_layer_min Metal4
set clock_layer_max Metal5
set_layer_limits
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$clock_layer_max

# The global router leaves routed nets alone and counts metal fill as
# blockage, so wires and fill are taken out and every net is routed on the
# placement alone. The database also keeps the markers of its last global
# route, which the report would repeat if this route found none, so they are
# dropped too. The session saves nothing.
set block [ord::get_db_block]
foreach fill [$block getFills] {
    odb::dbFill_destroy $fill
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set category [$block findMarkerCategory "Global route"]
if {$category ne "NULL"} {
    odb::dbMarkerCategory_destroy $category
}
file delete $::env(CONGESTION_REPORT)
global_route -congestion_report_file $::env(CONGESTION_REPORT)

set edges 0
if {[file exists $::env(CONGESTION_REPORT)]} {
    set stream [open $::env(CONGESTION_REPORT)]
    set edges [regexp -all -line {^violation type:} [read $stream]]
    close $stream
}
puts "congestion: $edges gcell edges over the adjusted capacity"
