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

source $::env(ECO_SCRIPTS)/eco_procs.tcl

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

source $::env(ECO_SCRIPTS)/spares.tcl

set displacement_max 0
foreach item $idle_gates {
    set gate [lindex $item 0]
    set macro [$block findInst [lindex $item 1]]
    set gap [distance [$gate getLocation] [pin_centre [$macro findITerm A_MEN]]]
    set displacement_max [expr {max($displacement_max, $gap)}]
}
end_step "idle gate places"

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
