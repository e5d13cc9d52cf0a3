# ============================================================================
# detail_place.tcl : legal placement, checks and placement figures
# ============================================================================

source $::env(FLOW_DIR)/common/open.tcl

open_stage
set_layer_limits

detailed_placement
optimize_mirroring

check_cells
check_supply
check_constraints

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[micron [$master getWidth]] * [micron [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        incr cells
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {[micron [$core dx]] * [micron [$core dy]]}]
set row_area 0.0
foreach row [$block getRows] {
    set row_area [expr {$row_area + [micron [[$row getBBox] dx]] * [micron [[$row getBBox] dy]]}]
}

estimate_parasitics -placement
set stream [open $::env(STAGE_OUT).rpt w]
puts $stream [format "%-24s %12d" "placed cells" $cells]
puts $stream [format "%-24s %12.1f um2" "cell area" $cell_area]
puts $stream [format "%-24s %12.1f um2" "macro area" $macro_area]
puts $stream [format "%-24s %12.2f %%" "utilization" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $stream [format "%-24s %12.2f %%" "row utilization" [expr {100.0 * $cell_area / $row_area}]]
puts $stream [format "%-24s %12.3f ns" "setup worst slack" [expr {[sta::worst_slack_cmd max] * 1e9}]]
puts $stream [format "%-24s %12.3f ns" "setup WNS" [expr {min(0.0, [sta::worst_slack_cmd max] * 1e9)}]]
puts $stream [format "%-24s %12.3f ns" "setup TNS" [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
close $stream

# Where the units of the data flow came to lie, west to east
if {[info exists data_flow_units]} {
    set stream [open $::env(STAGE_OUT).units.rpt w]
    puts $stream [format "%-24s %8s %12s" unit cells "mean x (um)"]
    foreach unit $data_flow_units {
        set count 0
        set sum 0.0
        foreach inst [$block getInsts] {
            if {[string match $unit.* [$inst getName]]} {
                incr count
                set sum [expr {$sum + [micron [lindex [$inst getLocation] 0]]}]
            }
        }
        puts $stream [format "%-24s %8d %12.1f" $unit $count [expr {$count ? $sum / $count : 0.0}]]
    }
    close $stream
}

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 \
    > $::env(STAGE_OUT).setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $::env(STAGE_OUT).drv.rpt

save_stage
