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

# Width snapped up to whole sites, height and margins up to whole rows
set width [expr {ceil($core_width / $site_width - 1e-9) * $site_width}]
set height [expr {($macro_area + $cell_area) / $utilization / $width}]
set height [expr {ceil($height / $row_height - 1e-9) * $row_height}]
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

# The outer macros sit flush with the west and east edges, the rest are spread
# evenly between them.
proc place_row {patterns y orientation} {
    set insts [lmap pattern $patterns {find_macro $pattern}]
    set total 0.0
    foreach inst $insts {
        set total [expr {$total + [micron [[$inst getMaster] getWidth]]}]
    }
    set gap [expr {($::width - $total) / max(1, [llength $insts] - 1)}]
    if {$gap < 2 * $::macro_halo} {
        fail "macro row $patterns leaves gaps of $gap um, under two halos"
    }
    set grid [micron [[[ord::get_db] getTech] getManufacturingGrid]]
    set x $::core_x0
    foreach inst $insts {
        set macro_width [micron [[$inst getMaster] getWidth]]
        if {$inst eq [lindex $insts end]} {
            set x [expr {$::core_x1 - $macro_width}]
        }
        set x [expr {round($x / $grid) * $grid}]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
        $inst setPlacementStatus FIRM
        set x [expr {$x + $macro_width + $gap}]
    }
}

# North row pins face south into the band, south row is mirrored to face north
set north_height [micron [[[find_macro [lindex $north_macros 0]] getMaster] getHeight]]
set south_height [micron [[[find_macro [lindex $south_macros 0]] getMaster] getHeight]]
place_row $north_macros [expr {$core_y1 - $north_height}] R0
place_row $south_macros $core_y0 MX

foreach inst $macros {
    set rows 0
    foreach pattern [concat $north_macros $south_macros] {
        if {[string match $pattern [$inst getName]]} {
            incr rows
        }
    }
    if {$rows != 1} {
        fail "macro [$inst getName] is matched by $rows row entries"
    }
}
check_macros

# Row pieces narrower than a strap pitch could miss every supply strap
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $strap_pitch

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Signal pins stay between the macro rows' halos on both edges
set band_y0 [expr {$core_y0 + $south_height + $macro_halo}]
set band_y1 [expr {$core_y1 - $north_height - $macro_halo}]

lassign [edge_ports] west_pins east_pins
set_io_pin_constraint -pin_names $west_pins -region left:$band_y0-$band_y1
set_io_pin_constraint -pin_names $east_pins -region right:$band_y0-$band_y1

set clock_y [expr {round(($core_y0 + $core_y1) / 2.0 / $track_pitch_y) * $track_pitch_y}]
set clock_x [expr {[lindex $clock_pin_size 0] / 2.0}]
place_pin -pin_name $clock_port -layer $clock_pin_layer -location [list $clock_x $clock_y] \
    -pin_size $clock_pin_size
place_pins -hor_layers $pin_layer -ver_layers Metal2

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
puts $stream [format "%-24s %12.2f um" "logic band" [expr {$band_y1 - $band_y0 + 2 * $macro_halo}]]
close $stream

save_stage
