# ============================================================================
# utilization.tcl : core, row, cell and macro areas of a database
# ============================================================================

set figures [open $::env(FIGURES) w]
if {![file isfile $::env(STAGE_IN)]} {
    puts $figures "missing database $::env(STAGE_IN)"
    close $figures
    exit 1
}
puts $figures "input database $::env(STAGE_IN)"

read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

proc area {box} {
    expr {double([$box dx]) * [$box dy] / $::unit / $::unit}
}

# Fill cells take no part in the utilization, antenna diodes do
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $size}]
    } elseif {[$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
        incr cells
        set cell_area [expr {$cell_area + $size}]
    }
}

set row_area 0.0
foreach row [$block getRows] {
    set row_area [expr {$row_area + [area [$row getBBox]]}]
}

puts $figures "area core [format %.2f [area [$block getCoreArea]]]"
puts $figures "area rows [format %.2f $row_area]"
puts $figures "area cells [format %.2f $cell_area]"
puts $figures "area macros [format %.2f $macro_area]"
puts $figures "count cells $cells"
puts $figures "end"
close $figures
