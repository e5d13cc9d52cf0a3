# ============================================================================
# floorplan.tcl : fayette_core outline, partition column, strips and pins
# ============================================================================

source $::env(FLOW_DIR)/common/open.tcl

read_physical
read_timing
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_constraints
check_constraints

set block [ord::get_db_block]
set site_width [micron [[row_site] getWidth]]
set row_height [micron [[row_site] getHeight]]

# ----------------------------------------------------------------------------
# Outline from the partition's size
# ----------------------------------------------------------------------------
set partitions {}
foreach name $partition_instances {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $partition_cell} {
        fail "no $partition_cell instance $name"
    }
    lappend partitions $inst
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [lsearch $partitions $inst] < 0} {
        fail "block [$inst getName] has no place in the floorplan"
    }
}
set master [[lindex $partitions 0] getMaster]
set partition_width [micron [$master getWidth]]
set partition_height [micron [$master getHeight]]

set cell_area 0.0
foreach inst [$block getInsts] {
    set cell [$inst getMaster]
    if {![$cell isBlock]} {
        set cell_area [expr {$cell_area + [micron [$cell getWidth]] * [micron [$cell getHeight]]}]
    }
}

# Channels stay within their width on the horizontal track grid, so that the
# partitions' pins stay on the top's tracks
set channel [expr {floor($channel_width / $track_pitch_y + 1e-9) * $track_pitch_y}]
set column_height [expr {[llength $partitions] * $partition_height + ([llength $partitions] - 1) * $channel}]

# The strips keep their ratio and widen together until the top's synthesized
# cells fill no more than the strip utilization
set scale [expr {max(1.0, $cell_area / $strip_utilization / $column_height / ($west_strip + $east_strip))}]
set west_width [expr {ceil($west_strip * $scale / $site_width - 1e-9) * $site_width}]
set east_width [expr {ceil($east_strip * $scale / $site_width - 1e-9) * $site_width}]

set core_x0 [expr {ceil($core_margin / $site_width - 1e-9) * $site_width}]
set core_y0 [expr {ceil($core_margin / $row_height - 1e-9) * $row_height}]
set column_x [expr {$core_x0 + $west_width + ceil($strip_gap / $site_width - 1e-9) * $site_width}]
set core_x1 [expr {$column_x + $partition_width + $strip_gap + $east_width}]
set core_x1 [expr {$core_x0 + ceil(($core_x1 - $core_x0) / $site_width - 1e-9) * $site_width}]
set core_y1 [expr {$core_y0 + ceil($column_height / $row_height - 1e-9) * $row_height}]

initialize_floorplan -site $site \
    -die_area [list 0 0 [expr {$core_x1 + $core_x0}] [expr {$core_y1 + $core_y0}]] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

make_cell_tracks $core_x0 $core_y0

# ----------------------------------------------------------------------------
# Partition column, unmirrored, south to north
# ----------------------------------------------------------------------------
set y $core_y0
foreach inst $partitions {
    place_macro -macro_name [$inst getName] -location [list $column_x $y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
    set y [expr {$y + $partition_height + $channel}]
}
check_macros

# The top's cells go only into the strips: rows over the partitions and the
# channels are removed
cut_rows -halo_width_x $strip_gap -halo_width_y $macro_halo

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
lassign [edge_ports] west_pins east_pins
set_io_pin_constraint -pin_names $west_pins -region left:*
set_io_pin_constraint -pin_names $east_pins -region right:*

set clock_x [expr {[lindex $clock_pin_size 0] / 2.0}]
set clock_y [expr {round(($core_y0 + $core_y1) / 2.0 / $track_pitch_y) * $track_pitch_y}]
place_pin -pin_name $clock_port -layer $clock_pin_layer -location [list $clock_x $clock_y] \
    -pin_size $clock_pin_size
place_pins -hor_layers $pin_layer -ver_layers Metal2

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set stream [open $::env(STAGE_OUT).rpt w]
puts $stream [format "%-24s %12.2f x %.2f um" "die" [expr {$core_x1 + $core_x0}] [expr {$core_y1 + $core_y0}]]
puts $stream [format "%-24s %12.2f x %.2f um" "partition" $partition_width $partition_height]
puts $stream [format "%-24s %12.2f um" "channel" $channel]
puts $stream [format "%-24s %12.1f um2" "synthesized cell area" $cell_area]
puts $stream [format "%-24s %12.2f um" "west strip" [expr {$column_x - $strip_gap - $core_x0}]]
puts $stream [format "%-24s %12.2f um" "east strip" [expr {$core_x1 - $column_x - $partition_width - $strip_gap}]]
puts $stream [format "%-24s %12.2f %%" "strip utilization" \
    [expr {100.0 * $cell_area / ($core_x1 - $core_x0 - $partition_width - 2 * $strip_gap) / ($core_y1 - $core_y0)}]]
close $stream

save_stage
