# ============================================================================
# floorplan.tcl : beacon_group outline, macro rows and pins
# ============================================================================

source $::env(FLOW_DIR)/common/open.tcl

read_physical
read_timing
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_constraints
check_constraints

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Outline from the netlist's area
# ----------------------------------------------------------------------------
set macros {}
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[micron [$master getWidth]] * [micron [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

set site_width [micron [[row_site] getWidth]]
set row_height [micron [[row_site] getHeight]]

# Height to whole rows at the wanted aspect, then width up to whole sites
set core_area [expr {($macro_area + $cell_area) / $utilization}]
set height [expr {round(sqrt($core_area / $core_aspect) / $row_height) * $row_height}]
set width [expr {ceil($core_area / $height / $site_width - 1e-9) * $site_width}]

# A later release is laid out again inside a released outline
if {[info exists ::env(CORE_SIZE)] && $::env(CORE_SIZE) ne ""} {
    lassign $::env(CORE_SIZE) width height
}
set core_x0 [expr {ceil($core_margin / $site_width - 1e-9) * $site_width}]
set core_y0 [expr {ceil($core_margin / $row_height - 1e-9) * $row_height}]
set core_x1 [expr {$core_x0 + $width}]
set core_y1 [expr {$core_y0 + $height}]

initialize_floorplan -site $site \
    -die_area [list 0 0 [expr {$core_x1 + $core_x0}] [expr {$core_y1 + $core_y0}]] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# The core as the rows snapped it
set core [$block getCoreArea]
set core_x0 [micron [$core xMin]]
set core_y0 [micron [$core yMin]]
set core_x1 [micron [$core xMax]]
set core_y1 [micron [$core yMax]]

make_cell_tracks $core_x0 $core_y0

# ----------------------------------------------------------------------------
# Macro rows
# ----------------------------------------------------------------------------
proc find_macro {pattern} {
    set found [lsearch -all -inline -glob [lmap inst $::macros {$inst getName}] $pattern]
    if {[llength $found] != 1} {
        fail "macro pattern $pattern matches [llength $found] instances: $found"
    }
    return [[ord::get_db_block] findInst [lindex $found 0]]
}

# Each 256x64 macro sits flush with the west edge and each 256x32 macro with
# the east edge. Origins are snapped to the rows and the Metal2 tracks, so that
# legalization never moves a macro: a north macro is 118.78 um tall, not a
# whole number of rows, and stands up to one row below the north edge.
proc place_row {patterns y orientation} {
    set insts [lmap pattern $patterns {find_macro $pattern}]
    set y [expr {$::core_y0 + floor(($y - $::core_y0) / $::row_height + 1e-9) * $::row_height}]
    set total 0.0
    foreach inst $insts {
        set total [expr {$total + [micron [[$inst getMaster] getWidth]]}]
    }
    if {[llength $insts] > 1 && $::width - $total < 2 * $::macro_halo} {
        fail "macro row $patterns leaves [expr {$::width - $total}] um, under two halos"
    }
    foreach inst $insts {
        set macro_width [micron [[$inst getMaster] getWidth]]
        if {$inst eq [lindex $insts end] && [llength $insts] > 1} {
            set x [expr {$::core_x1 - $macro_width}]
        } else {
            set x $::core_x0
        }
        set x [expr {$::core_x0 + floor(($x - $::core_x0) / $::track_pitch_x + 1e-9) * $::track_pitch_x}]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
        $inst setPlacementStatus FIRM
    }
}

# North row pins face south, south row pins north, and the middle macro's
# face the band of the stepping logic that reads it
set macro_height [micron [[[find_macro [lindex $north_macros 0]] getMaster] getHeight]]
place_row $north_macros [expr {$core_y1 - $macro_height}] R0
place_row $middle_macros [expr {($core_y0 + $core_y1 - $macro_height) / 2.0 + $row_height / 2.0}] $middle_orientation
place_row $south_macros $core_y0 MX

foreach inst $macros {
    set rows 0
    foreach pattern [concat $north_macros $middle_macros $south_macros] {
        if {[string match $pattern [$inst getName]]} {
            incr rows
        }
    }
    if {$rows != 1} {
        fail "macro [$inst getName] is matched by $rows row entries"
    }
}
check_macros

# North-south wires of the west part go round the middle macro's east end.
# The strip between the die edge and the macro is closed below Metal5, where
# global routing had squeezed eight wires into seven tracks.
foreach inst $macros {
    if {[string match [lindex $middle_macros 0] [$inst getName]]} {
        set box [$inst getBBox]
        foreach layer {Metal1 Metal2 Metal3 Metal4} {
            odb::dbObstruction_create $block [[[ord::get_db] getTech] findLayer $layer] \
                0 [$box yMin] [$box xMin] [$box yMax]
        }
    }
}

# Row pieces narrower than a strap pitch could miss every supply strap
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $strap_pitch

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Inputs enter the two west bands, half each, and outputs leave the east
# edge between the 256x32 macros' halos
set south_top [expr {$core_y0 + $macro_height + $macro_halo}]
set north_bottom $core_y1
set middle_bottom $core_y1
set middle_top $core_y0
foreach inst $macros {
    set box [$inst getBBox]
    if {[string match [lindex $north_macros 0] [$inst getName]]} {
        set north_bottom [expr {[micron [$box yMin]] - $macro_halo}]
    }
    if {[string match [lindex $middle_macros 0] [$inst getName]]} {
        set middle_bottom [expr {[micron [$box yMin]] - $macro_halo}]
        set middle_top [expr {[micron [$box yMax]] + $macro_halo}]
        set middle_y0 [micron [$box yMin]]
    }
}

lassign [edge_ports] west_pins east_pins
set half [expr {[llength $west_pins] / 2}]
set_io_pin_constraint -pin_names [lrange $west_pins 0 [expr {$half - 1}]] -region left:$south_top-$middle_bottom
set_io_pin_constraint -pin_names [lrange $west_pins $half end] -region left:$middle_top-$north_bottom
set_io_pin_constraint -pin_names $east_pins -region right:$south_top-$north_bottom

# The clock pin sits at the middle of the west edge, in the gap between two
# Metal5 supply straps of the middle macro nearest its centre line, so that
# the trunk can run east over the macro between them
set strap_gap_centre [expr {$macro_strap_offset + $macro_strap_pitch / 4.0}]
set step [expr {$macro_strap_pitch / 2.0}]
set clock_y [expr {$middle_y0 + $strap_gap_centre + round(($macro_height / 2.0 - $strap_gap_centre) / $step) * $step}]
set clock_y [expr {$core_y0 + round(($clock_y - $core_y0) / $track_pitch_y) * $track_pitch_y}]
set clock_x [expr {[lindex $clock_pin_size 0] / 2.0}]
place_pin -pin_name $clock_port -layer $clock_pin_layer -location [list $clock_x $clock_y] \
    -pin_size $clock_pin_size
place_pins -hor_layers $pin_layer -ver_layers Metal2
mark_clock_ports

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set stream [open $::env(STAGE_OUT).rpt w]
puts $stream [format "%-24s %12.1f um2" "macro area" $macro_area]
puts $stream [format "%-24s %12.1f um2" "synthesized cell area" $cell_area]
puts $stream [format "%-24s %12.2f um" "core width" $width]
puts $stream [format "%-24s %12.2f um" "core height" $height]
puts $stream [format "%-24s %12.2f" "aspect ratio" [expr {$width / $height}]]
puts $stream [format "%-24s %12.2f %%" "utilization" [expr {100.0 * ($macro_area + $cell_area) / ($width * $height)}]]
puts $stream [format "%-24s %12.2f um" "south band" [expr {$middle_bottom - $south_top}]]
puts $stream [format "%-24s %12.2f um" "north band" [expr {$north_bottom - $middle_top}]]
puts $stream [format "%-24s %12.2f um" "clock pin y" $clock_y]
close $stream

save_stage
