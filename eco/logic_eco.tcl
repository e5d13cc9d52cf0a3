# ============================================================================
# logic_eco.tcl : memory idle gates and spare cells on a routed level
# ============================================================================

source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/$stage_corners

set corners {slow fast}
open_corners $corners

# Eight threads, so that the change routes in minutes. The count is fixed,
# because the router's result depends on it.
set eco_thread_count 8
set_thread_count $eco_thread_count

set clock_layer_min Metal4
set clock_layer_max Metal5
set_layer_limits
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$clock_layer_max

set block [ord::get_db_block]
set db [ord::get_db]
set step_times {}
set step_start [clock milliseconds]

proc end_step {name} {
    set now [clock milliseconds]
    lappend ::step_times $name [expr {($now - $::step_start) / 1000.0}]
    set ::step_start $now
    puts "eco: $name done"
}

proc master {name} {
    set found [$::db findMaster $name]
    if {$found eq "NULL"} {
        fail "no library holds $name"
    }
    return $found
}

proc is_filler {inst} {
    return [expr {[[$inst getMaster] getType] eq "CORE_SPACER"}]
}

# Master, orientation and place of every cell
proc cell_states {} {
    set states [dict create]
    foreach inst [$::block getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getOrient] {*}[$inst getLocation]]
    }
    return $states
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Nearest pin of a net to a point
proc net_distance {net point} {
    set best ""
    foreach iterm [$net getITerms] {
        set gap [distance [pin_centre $iterm] $point]
        if {$best eq "" || $gap < $best} {
            set best $gap
        }
    }
    return $best
}

proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        fail "[[$inst getMaster] getName] has no pin $pin"
    }
    $iterm connect $net
}

proc new_cell {master_name name x y} {
    set inst [odb::dbInst_create $::block [master $master_name] $name]
    if {$inst eq "NULL"} {
        fail "cannot create $name: the name is taken"
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

set start_cells [cell_states]
set start_pins [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        dict set start_pins [$net getName] [net_pins $net]
    }
}
# Layer and box of every shape of a net's wire
proc wire_shapes {net} {
    set shapes {}
    if {[$net getWire] eq "NULL"} {
        return $shapes
    }
    set shape [odb::dbShape]
    set iterator [odb::dbWireShapeItr]
    $iterator begin [$net getWire]
    while {[$iterator next $shape]} {
        set layer [expr {[$shape isVia] ? "via" : [[$shape getTechLayer] getName]}]
        lappend shapes [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
    return [lsort $shapes]
}

set trunk_rule clock_trunk
set trunk_layers {Metal4 Metal5}
set trunk_wires [dict create]
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq $trunk_rule} {
        dict set trunk_wires [$net getName] [wire_shapes $net]
    }
}

# ----------------------------------------------------------------------------
# Metal fill and filler cells out
# ----------------------------------------------------------------------------
set fill_shapes 0
foreach fill [$block getFills] {
    odb::dbFill_destroy $fill
    incr fill_shapes
}
remove_fillers

# The global router follows every change from here to the end of the
# incremental route
global_route -start_incremental
end_step "fill removed"

# ----------------------------------------------------------------------------
# Memory idle gates
# ----------------------------------------------------------------------------
# Each macro's enable is gated at its pin, after the hold buffers of the
# enable net, by the nearest branch of the scan enable tree. A branch behind
# an odd number of inverters carries the inverse, and takes an AND gate in
# place of the NOR with inverted input.
set scan_enable_port scan_en
set idle_gate_plain  sg13g2_nor2b_1
set idle_gate_invert sg13g2_and2_1

proc is_inverter {name} {
    return [string match sg13g2_inv_* $name]
}

proc is_buffer {name} {
    return [expr {[string match sg13g2_buf_* $name] || [string match sg13g2_dlygate* $name]}]
}

# Nets of the scan enable tree with the number of inversions to each
set port [$block findBTerm $scan_enable_port]
if {$port eq "NULL"} {
    fail "no port $scan_enable_port"
}
set scan_enable_nets [list [list [$port getNet] 0]]
for {set index 0} {$index < [llength $scan_enable_nets]} {incr index} {
    lassign [lindex $scan_enable_nets $index] net inverted
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set name [[$inst getMaster] getName]
        if {![is_buffer $name] && ![is_inverter $name]} {
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend scan_enable_nets [list [$output getNet] [expr {$inverted ^ [is_inverter $name]}]]
            }
        }
    }
}

set idle_gates {}
set gate_index 0
foreach inst [$block getInsts] {
    if {[lsearch -exact $macro_masters [[$inst getMaster] getName]] < 0} {
        continue
    }
    set enable_pin [$inst findITerm A_MEN]
    set enable_net [$enable_pin getNet]
    if {$enable_net eq "NULL"} {
        fail "[$inst getName]/A_MEN is not connected"
    }
    set pin_place [pin_centre $enable_pin]

    set branch ""
    set best ""
    foreach item $scan_enable_nets {
        set gap [net_distance [lindex $item 0] $pin_place]
        if {$gap ne "" && ($best eq "" || $gap < $best)} {
            set best $gap
            set branch $item
        }
    }
    if {$branch eq ""} {
        fail "the scan enable tree reaches no pin"
    }
    lassign $branch scan_net inverted

    set name eco_memory_idle_$gate_index
    set gate_net [odb::dbNet_create $block ${name}_enable]
    set gate [new_cell [expr {$inverted ? $idle_gate_invert : $idle_gate_plain}] $name {*}$pin_place]
    $enable_pin disconnect
    $enable_pin connect $gate_net
    if {$inverted} {
        connect $gate A $enable_net
        connect $gate B $scan_net
        connect $gate X $gate_net
    } else {
        connect $gate B_N $enable_net
        connect $gate A $scan_net
        connect $gate Y $gate_net
    }
    lappend idle_gates [list $gate [$inst getName] [$scan_net getName] $inverted]
    incr gate_index
}
end_step "memory idle gates"

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# About 1% of the level's cells, spread evenly over the rows of every logic
# region, the kinds taken in turn along a serpentine over the grid. At the
# top, the partition column and its channels hold none.
set spare_share 0.01
set spare_masters {
    sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_and2_1 sg13g2_or2_1 sg13g2_xor2_1 sg13g2_mux2_1
    sg13g2_inv_1 sg13g2_inv_4 sg13g2_buf_1 sg13g2_buf_4 sg13g2_sdfrbp_1
}
set spare_flop sg13g2_sdfrbp_1
set tie_low  sg13g2_tielo
set tie_high sg13g2_tiehi
set flop_high_pins {RESET_B}
set flop_clock_pin CLK
set leaf_fanout_max 8

set logic_cells 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE"} {
        incr logic_cells
    }
}
set per_kind [expr {max(1, round($spare_share * $logic_cells / [llength $spare_masters]))}]
set spare_count [expr {$per_kind * [llength $spare_masters]}]

set column_x0 ""
set column_x1 ""
if {[info exists partition_cell]} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $partition_cell} {
            set box [$inst getBBox]
            set column_x0 [expr {$column_x0 eq "" ? [$box xMin] : min($column_x0, [$box xMin])}]
            set column_x1 [expr {$column_x1 eq "" ? [$box xMax] : max($column_x1, [$box xMax])}]
        }
    }
}

proc in_region {x} {
    return [expr {$::column_x0 eq "" || $x < $::column_x0 || $x > $::column_x1}]
}

set row_spans [dict create]
set row_height ""
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_height [$box dy]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
    for {set x [$box xMin]} {$x < [$box xMax]} {incr x [dbu 10.0]} {
        if {[in_region $x]} {
            set row_area [expr {$row_area + double(min([dbu 10.0], [$box xMax] - $x)) * [$box dy]}]
        }
    }
}
set blockages {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        lappend blockages [$inst getBBox]
    }
}

# Grid points that a row holds, away from macros and blocks
proc grid_points {pitch} {
    set core [$::block getCoreArea]
    set points {}
    set line 0
    for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {set y [expr {$y + $pitch}]} {
        set row_points {}
        for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {set x [expr {$x + $pitch}]} {
            set x [expr {round($x)}]
            set y [expr {round($y)}]
            if {![in_region $x]} {
                continue
            }
            set in_row 0
            set row_y [expr {[$core yMin] + ($y - [$core yMin]) / $::row_height * $::row_height}]
            if {[dict exists $::row_spans $row_y]} {
                foreach span [dict get $::row_spans $row_y] {
                    lassign $span x0 x1
                    if {$x >= $x0 && $x < $x1} {
                        set in_row 1
                    }
                }
            }
            foreach box $::blockages {
                if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                    set in_row 0
                }
            }
            if {$in_row} {
                lappend row_points [list $x $y]
            }
        }
        if {$line % 2} {
            set row_points [lreverse $row_points]
        }
        lappend points {*}$row_points
        incr line
    }
    return $points
}

set pitch [expr {sqrt($row_area / $spare_count)}]
set points [grid_points $pitch]
while {[llength $points] < $spare_count} {
    set pitch [expr {$pitch * 0.98}]
    set points [grid_points $pitch]
}
set chosen {}
for {set index 0} {$index < $spare_count} {incr index} {
    lappend chosen [lindex $points [expr {$index * [llength $points] / $spare_count}]]
}

set spares {}
set ties {}
set kind_counts [dict create]
set index 0
foreach point $chosen {
    set master_name [lindex $spare_masters [expr {$index % [llength $spare_masters]}]]
    set kind [string map {sg13g2_ ""} $master_name]
    set number [expr {[dict exists $kind_counts $kind] ? [dict get $kind_counts $kind] : 0}]
    dict set kind_counts $kind [expr {$number + 1}]
    set name spare_${kind}_$number
    set spare [new_cell $master_name $name {*}$point]

    set low_net ""
    set high_net ""
    foreach mterm [[$spare getMaster] getMTerms] {
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        set pin [$mterm getName]
        if {$master_name eq $spare_flop && $pin eq $flop_clock_pin} {
            continue
        }
        if {$master_name eq $spare_flop && $pin in $flop_high_pins} {
            if {$high_net eq ""} {
                set high_net [odb::dbNet_create $block ${name}_high]
                set tie [new_cell $tie_high ${name}_tiehi {*}$point]
                lappend ties $tie
                connect $tie L_HI $high_net
            }
            connect $spare $pin $high_net
        } else {
            if {$low_net eq ""} {
                set low_net [odb::dbNet_create $block ${name}_low]
                set tie [new_cell $tie_low ${name}_tielo {*}$point]
                lappend ties $tie
                connect $tie L_LO $low_net
            }
            connect $spare $pin $low_net
        }
    }
    lappend spares $spare
    incr index
}
end_step "spare cells"

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------
# Every cell of the released layout is locked, so the legalizer moves only
# the new cells, each to the nearest free sites
set held {}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}

set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name] && [dict get $start_cells $name] ne
            [list [[$inst getMaster] getName] [$inst getOrient] {*}[$inst getLocation]]} {
        lappend moved $name
    }
}
if {[llength $moved] > 0} {
    fail "legalizing the new cells moved [llength $moved] cells of the released layout: [lrange $moved 0 9]"
}

set displacement_max 0
foreach item $idle_gates {
    set gate [lindex $item 0]
    set macro [$block findInst [lindex $item 1]]
    set gap [distance [$gate getLocation] [pin_centre [$macro findITerm A_MEN]]]
    set displacement_max [expr {max($displacement_max, $gap)}]
}
end_step "placement"

# ----------------------------------------------------------------------------
# Clocks of the spare flops
# ----------------------------------------------------------------------------
# Each spare flop hangs on the nearest leaf net of the clock tree that has a
# free load, so that sign-off finds it clocked in every mode
proc is_flop {inst} {
    foreach pattern [concat $::scan_flop_patterns $::plain_flop_patterns] {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# A leaf net drives flop clock pins and nothing else
set leaf_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set flops 0
    set others 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        if {[[$iterm getMTerm] getName] eq $flop_clock_pin && [is_flop [$iterm getInst]]} {
            incr flops
        } else {
            incr others
        }
    }
    if {$flops > 0 && $others == 0} {
        lappend leaf_nets $net
    }
}
if {[llength $leaf_nets] == 0} {
    fail "no leaf clock net found"
}

set flop_clocks [dict create]
foreach spare $spares {
    if {[[$spare getMaster] getName] ne $spare_flop} {
        continue
    }
    set clock_pin [$spare findITerm $flop_clock_pin]
    set place [pin_centre $clock_pin]
    set leaf ""
    set best ""
    foreach net $leaf_nets {
        if {[llength [$net getITerms]] - 1 >= $leaf_fanout_max} {
            continue
        }
        set gap [net_distance $net $place]
        if {$best eq "" || $gap < $best} {
            set best $gap
            set leaf $net
        }
    }
    if {$leaf eq ""} {
        fail "no leaf clock net has a free load for [$spare getName]"
    }
    $clock_pin connect $leaf
    dict set flop_clocks [$spare getName] [list [$leaf getName] [micron $best]]
}

# Kept from repair and removal once they are joined
foreach inst [concat $spares $ties] {
    $inst setDoNotTouch 1
}
end_step "spare flop clocks"

# ----------------------------------------------------------------------------
# Routes
# ----------------------------------------------------------------------------
# A net whose pins changed loses its wire and the router joins it anew. Every
# other wire stays, though the router may move some to make room.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set diode_cell sg13g2_antennanp
set antenna_margin 10
set antenna_rounds_max 3
set drc_report $::env(STAGE_OUT).drc.rpt

set rerouted {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$net getName]
    if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne [net_pins $net]} {
        lappend rerouted $name
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
global_route -end_incremental
end_step "global route"

filler_placement $fill_cells
global_connect
check_cells
check_supply

detailed_route -output_drc $drc_report -verbose 1
set violations [router_violations $drc_report]
set antenna_violations [check_antennas]
set antenna_rounds 0
while {$antenna_violations > 0 && $antenna_rounds < $antenna_rounds_max} {
    incr antenna_rounds
    repair_antennas $diode_cell -ratio_margin $antenna_margin
    global_connect
    detailed_route -output_drc $drc_report -verbose 1
    set violations [router_violations $drc_report]
    set antenna_violations [check_antennas]
}
end_step "detailed route"

# ----------------------------------------------------------------------------
# Trunk width
# ----------------------------------------------------------------------------
# The router moves neighbouring wires, trunk wires among them, and narrows a
# trunk wire where it enters a pin. Each trunk net that the router touched
# takes its rule's width again on the trunk layers, as in the detail route
# stage of release 1.1, whose script stays as released, and the router's
# checker then runs on the whole design.
proc widen_tapers {net layers} {
    set rule [$net getNonDefaultRule]
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set paths {}
    set path ""
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op == $odb::dbWireDecoder_PATH} {
            if {$path ne ""} {
                lappend paths $path
            }
            set path [dict create layer [$decoder getLayer] type [$decoder getWireType] rule "" items {}]
        } elseif {$op == $odb::dbWireDecoder_RULE} {
            dict set path rule [$decoder getRule]
        } elseif {$op == $odb::dbWireDecoder_POINT} {
            dict lappend path items [list point {*}[$decoder getPoint]]
        } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
            dict lappend path items [list point {*}[$decoder getPoint]]
        } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
            dict lappend path items [list via [$decoder getTechVia]]
        } elseif {$op == $odb::dbWireDecoder_RECT} {
            dict lappend path items [list rect {*}[$decoder getRect]]
        } else {
            fail "wire of [$net getName] holds step $op, which the taper repair does not read"
        }
    }
    if {$path ne ""} {
        lappend paths $path
    }

    set widened 0
    set encoder [odb::dbWireEncoder]
    $encoder begin [$net getWire]
    foreach path $paths {
        set layer [dict get $path layer]
        set layer_rule [dict get $path rule]
        if {$layer_rule eq "" && [$layer getName] in $layers} {
            set layer_rule [$rule getLayerRule $layer]
            incr widened [expr {$layer_rule ne ""}]
        }
        if {$layer_rule eq ""} {
            $encoder newPath $layer [dict get $path type]
        } else {
            $encoder newPath $layer [dict get $path type] $layer_rule
        }
        foreach item [dict get $path items] {
            switch -- [lindex $item 0] {
                point { $encoder addPoint {*}[lrange $item 1 end] }
                via   { $encoder addTechVia [lindex $item 1] }
                rect  { $encoder addRect {*}[lrange $item 1 4] }
            }
        }
    }
    $encoder end
    return $widened
}

set trunk_changed {}
set widened 0
dict for {name shapes} $trunk_wires {
    set net [$block findNet $name]
    if {[wire_shapes $net] ne $shapes} {
        lappend trunk_changed $name
        incr widened [widen_tapers $net $trunk_layers]
    }
}
if {[llength $trunk_changed] > 0} {
    set check_report $::env(STAGE_OUT).check_drc.rpt
    drt::check_drc -output_file $check_report
    set violations [router_violations $check_report]
}
end_step "trunk width"

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
set end_cells [cell_states]
set added [dict create]
set removed [dict create]
dict for {name state} $end_cells {
    if {![dict exists $start_cells $name]} {
        dict incr added [lindex $state 0]
    }
}
set fillers_replaced 0
dict for {name state} $start_cells {
    set filler [string match sg13g2_fill_* [lindex $state 0]]
    if {![dict exists $end_cells $name]} {
        dict incr removed [lindex $state 0]
        incr fillers_replaced $filler
    } elseif {[dict get $end_cells $name] ne $state} {
        if {$filler} {
            incr fillers_replaced
        } else {
            lappend moved $name
        }
    }
}

set stream [open $::env(STAGE_OUT).rpt w]
puts $stream [format "%-32s %10d" "logic cells before" $logic_cells]
puts $stream [format "%-32s %10d" "memory idle gates" [llength $idle_gates]]
puts $stream [format "%-32s %10d" "spare cells" [llength $spares]]
puts $stream [format "%-32s %10.2f um" "gate distance to pin, largest" [micron $displacement_max]]
puts $stream [format "%-32s %10d" "fill shapes removed" $fill_shapes]
puts $stream [format "%-32s %10d" "cells moved or resized" [llength $moved]]
puts $stream [format "%-32s %10d" "filler cells replaced" $fillers_replaced]
puts $stream [format "%-32s %10d" "nets routed again or new" [llength $rerouted]]
puts $stream [format "%-32s %10d" "trunk nets whose wire changed" [llength $trunk_changed]]
puts $stream [format "%-32s %10d" "trunk tapers widened" $widened]
puts $stream [format "%-32s %10d" "router violations" $violations]
puts $stream [format "%-32s %10d" "antenna violations" $antenna_violations]
puts $stream [format "%-32s %10d" "antenna rounds" $antenna_rounds]
puts $stream "\nCells added"
dict for {name count} $added {
    puts $stream [format "  %-30s %10d" $name $count]
}
puts $stream "\nCells removed"
dict for {name count} $removed {
    puts $stream [format "  %-30s %10d" $name $count]
}
puts $stream "\nMemory idle gates"
foreach item $idle_gates {
    lassign $item gate macro scan_net inverted
    puts $stream [format "  %-20s %-16s %-36s %s" [$gate getName] [[$gate getMaster] getName] $macro \
        "$scan_net[expr {$inverted ? { (inverse)} : {}}]"]
}
puts $stream "\nStep times"
foreach {name seconds} $step_times {
    puts $stream [format "  %-30s %10.1f s" $name $seconds]
}
if {[llength $trunk_changed] > 0} {
    puts $stream "\nTrunk nets whose wire changed: $trunk_changed"
}
close $stream

# Spares with master, place and, for flops, the leaf clock net
set stream [open $::env(STAGE_OUT).spares.csv w]
puts $stream "# [file tail $::env(DESIGN)] spare cells, generated by the logic ECO stage (eco/logic_eco.tcl)"
puts $stream "name,master,x_um,y_um,orient,clock_net"
set spare_names {}
foreach spare $spares {
    lappend spare_names [$spare getName]
}
foreach name [lsort -dictionary $spare_names] {
    set spare [$block findInst $name]
    lassign [$spare getLocation] x y
    set clock ""
    if {[dict exists $flop_clocks [$spare getName]]} {
        set clock [lindex [dict get $flop_clocks [$spare getName]] 0]
    }
    puts $stream [format "%s,%s,%.2f,%.2f,%s,%s" [$spare getName] [[$spare getMaster] getName] \
        [micron $x] [micron $y] [$spare getOrient] $clock]
}
close $stream

save_stage

# ----------------------------------------------------------------------------
# Congestion before and after
# ----------------------------------------------------------------------------
# A fresh global route of the released and of the patched placement, each in
# a session of its own, counts the gcell edges over the adjusted capacity.
# At the top, whose strips are the most crowded, the spares must add none.
proc congestion_edges {database report} {
    set ::env(CONGESTION_DB) $database
    set ::env(CONGESTION_REPORT) $report
    if {[catch {exec [info nameofexecutable] -exit -no_init $::env(ECO_SCRIPTS)/congestion.tcl \
                    > $report.log 2>@1} message]} {
        fail "the global route of $database failed ($report.log): $message"
    }
    set stream [open $report.log]
    set found [regexp -line {^congestion: (\d+) gcell edges} [read $stream] -> edges]
    close $stream
    if {!$found} {
        fail "no count of gcell edges in $report.log"
    }
    return $edges
}
set edges_before [congestion_edges $::env(STAGE_IN) $::env(STAGE_OUT).congestion_before.rpt]
set edges_after [congestion_edges $::env(STAGE_OUT).odb $::env(STAGE_OUT).congestion_after.rpt]
set stream [open $::env(STAGE_OUT).rpt a]
puts $stream [format "\n%-32s %10d" "gcell edges over, before" $edges_before]
puts $stream [format "%-32s %10d" "gcell edges over, after" $edges_after]
close $stream

if {$level eq "top" && $edges_after > $edges_before} {
    fail "the change adds [expr {$edges_after - $edges_before}] gcell edges over the adjusted capacity"
}
if {[llength $moved] > 0} {
    fail "[llength $moved] cells of the released layout moved or changed"
}
if {$violations > 0 || $antenna_violations > 0} {
    fail "the routes hold $violations router violations and $antenna_violations antenna violations"
}
