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

# East fence whose longest path begins the cell's name, or -1 for the west
# strip
proc fence_index {inst} {
    set name [string map {\\ ""} [$inst getName]]
    set found -1
    set longest 0
    set index 0
    foreach paths $::east_fences {
        foreach path $paths {
            if {[string first $path $name] == 0 && [string length $path] > $longest} {
                set found $index
                set longest [string length $path]
            }
        }
        incr index
    }
    return $found
}

# Exclusive region with one group of the same name
proc make_fence {name x0 y0 x1 y1} {
    set region [odb::dbRegion_create [ord::get_db_block] $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
    return [odb::dbGroup_create $region $name]
}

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

# Cell area of each east fence and of the west strip, with every flop counted
# as the scan flop that replaces it
set scan_master [[ord::get_db] findMaster $scan_flop]
set scan_area [expr {[micron [$scan_master getWidth]] * [micron [$scan_master getHeight]]}]
set cells {}
set cell_area 0.0
set fence_areas [lrepeat [llength $east_fences] 0.0]
foreach inst [$block getInsts] {
    set cell [$inst getMaster]
    if {[$cell isBlock]} {
        continue
    }
    set area [expr {[micron [$cell getWidth]] * [micron [$cell getHeight]]}]
    foreach pattern $plain_flop_patterns {
        if {[string match $pattern [$cell getName]]} {
            set area $scan_area
        }
    }
    set cell_area [expr {$cell_area + $area}]
    set index [fence_index $inst]
    if {$index >= 0} {
        lset fence_areas $index [expr {[lindex $fence_areas $index] + $area}]
    }
    lappend cells [list $inst $index]
}
set east_area [tcl::mathop::+ {*}$fence_areas]
set west_area [expr {$cell_area - $east_area}]

# Channels stay within their width on the horizontal track grid, so that the
# partitions' pins stay on the top's tracks
set channel [expr {floor($channel_width / $track_pitch_y + 1e-9) * $track_pitch_y}]
set column_height [expr {[llength $partitions] * $partition_height + ([llength $partitions] - 1) * $channel}]

# Each strip is as wide as its own cells need at the strip utilization, and
# never narrower than planned
set west_width [expr {max($west_strip, $west_area / $strip_utilization / $column_height)}]
set east_width [expr {max($east_strip, $east_area / $strip_utilization / $column_height)}]
set west_width [expr {ceil($west_width / $site_width - 1e-9) * $site_width}]
set east_width [expr {ceil($east_width / $site_width - 1e-9) * $site_width}]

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

# Rows are removed over the partitions and their halos. This leaves the strips
# and a band along the middle of each channel, where repair puts the
# repeaters of wires that cross the column.
cut_rows -halo_width_x $strip_gap -halo_width_y $macro_halo

# ----------------------------------------------------------------------------
# Fences
# ----------------------------------------------------------------------------
# Global placement keeps every cell in its fence, and the flow then releases
# them. The west fence is the whole west strip. Each east fence spans the east
# strip and takes a share of its height in proportion to its cells, so every
# slice lies beside its partition and the output stage at the north end.
set west_group [make_fence west $core_x0 $core_y0 [expr {$core_x0 + $west_width}] $core_y1]

set east_x0 [expr {$column_x + $partition_width + $strip_gap}]
set fence_y0 $core_y0
set share 0.0
set east_groups {}
set fence_boxes {}
foreach paths $east_fences area $fence_areas {
    if {$area <= 0.0} {
        fail "no cell lies under [lindex $paths 0]"
    }
    set share [expr {$share + $area / $east_area}]
    set fence_y1 [expr {$core_y0 + round($share * ($core_y1 - $core_y0) / $row_height) * $row_height}]
    regsub -all {[^A-Za-z0-9]+} [lindex $paths 0] _ name
    set name [string trim $name _]
    lappend east_groups [make_fence $name $east_x0 $fence_y0 $core_x1 $fence_y1]
    lappend fence_boxes [list $name $fence_y0 $fence_y1 $area]
    set fence_y0 $fence_y1
}

foreach entry $cells {
    lassign $entry inst index
    if {$index >= 0} {
        [lindex $east_groups $index] addInst $inst
    } else {
        $west_group addInst $inst
    }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
lassign [edge_ports] west_pins east_pins
set_io_pin_constraint -pin_names $west_pins -region left:*

# The channel outputs leave beside the last slice and the output stage
set output_names {}
set other_names {}
foreach name $east_pins {
    set output 0
    foreach pattern $output_pins {
        if {[string match $pattern $name]} {
            set output 1
        }
    }
    if {$output} {
        lappend output_names $name
    } else {
        lappend other_names $name
    }
}
set output_y0 [lindex $fence_boxes end-1 1]
set_io_pin_constraint -pin_names $output_names -region right:$output_y0-$core_y1
set_io_pin_constraint -pin_names $other_names -region right:*

set clock_x [expr {[lindex $clock_pin_size 0] / 2.0}]
set clock_y [expr {round(($core_y0 + $core_y1) / 2.0 / $track_pitch_y) * $track_pitch_y}]
place_pin -pin_name $clock_port -layer $clock_pin_layer -location [list $clock_x $clock_y] \
    -pin_size $clock_pin_size
place_pins -hor_layers $pin_layer -ver_layers Metal2
mark_clock_ports

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set stream [open $::env(STAGE_OUT).rpt w]
puts $stream [format "%-24s %12.2f x %.2f um" "die" [expr {$core_x1 + $core_x0}] [expr {$core_y1 + $core_y0}]]
puts $stream [format "%-24s %12.2f x %.2f um" "partition" $partition_width $partition_height]
puts $stream [format "%-24s %12.2f um" "channel" $channel]
puts $stream [format "%-24s %12.1f um2" "cell area with scan" $cell_area]
puts $stream [format "%-24s %12.2f um" "west strip" [expr {$column_x - $strip_gap - $core_x0}]]
puts $stream [format "%-24s %12.2f um" "east strip" [expr {$core_x1 - $column_x - $partition_width - $strip_gap}]]
puts $stream [format "%-24s %12.2f %%" "strip utilization" \
    [expr {100.0 * $cell_area / ($core_x1 - $core_x0 - $partition_width - 2 * $strip_gap) / ($core_y1 - $core_y0)}]]
puts $stream [format "%-24s %12.1f um2" "west cell area" $west_area]
puts $stream [format "%-24s %12.1f um2" "east cell area" $east_area]
puts $stream [format "%-30s %10s %10s %12s %8s" fence "y0 (um)" "y1 (um)" "cells (um2)" "fill"]
foreach box $fence_boxes {
    lassign $box name y0 y1 area
    puts $stream [format "%-30s %10.2f %10.2f %12.1f %7.1f%%" $name $y0 $y1 $area \
        [expr {100.0 * $area / ($y1 - $y0) / ($core_x1 - $east_x0)}]]
}
close $stream

save_stage
