# ============================================================================
# fill.tcl : metal fill of the routed database
# ============================================================================

source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/$stage_corners
source $::env(FLOW_DIR)/common/parasitics.tcl

set corners {slow fast}
open_corners $corners

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set rules_file $::env(FLOW_DIR)/common/fill_rules.json

# ----------------------------------------------------------------------------
# Nets near the slew limit
# ----------------------------------------------------------------------------
# Fill adds about 6% to the extracted wire capacitance, which took two long
# data nets of the partition from just under the 0.75 ns slew limit to 0.78
# ns. Every net whose extracted slew at the slow corner passes 0.6 ns is kept
# clear of fill like a clock net.
set slew_watch 0.6

extract_corners $::env(STAGE_OUT) $corners
read_built_constraints
foreach corner $corners {
    file delete $::env(STAGE_OUT)_$corner.spef
}

set_max_transition $slew_watch [current_design]
set slew_report $::env(STAGE_OUT).slew.rpt
report_check_types -max_slew -violators > $slew_report

set slow_nets [dict create]
set parsed 0
set stream [open $slew_report]
while {[gets $stream line] >= 0} {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
        continue
    }
    incr parsed
    set term [$block findITerm $pin]
    if {$term eq "NULL"} {
        set term [$block findBTerm $pin]
    }
    if {$term eq "NULL"} {
        fail "slew report names $pin, which is neither a cell pin nor a port"
    }
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set slow_nets [$net getName] 1
    }
}
close $stream
set violators [sta::max_slew_violation_count]
if {$parsed != $violators} {
    fail "read $parsed of the $violators pins over $slew_watch ns in $slew_report"
}

# ----------------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------------
# The fill command keeps its rules' spacing from every wire but has no
# spacing of its own for a net. Clock wires and the slow data nets are
# covered by boxes of a temporary special net, grown by the extra clearance,
# which the fill then keeps its spacing from. Trunk wires and the slow data
# nets are also covered on the layers above and below, because fill there
# adds the most capacitance.
set clock_clearance 1.0
set trunk_clearance 2.0
set trunk_rule      clock_trunk
set fill_layers     {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}

set keepout [odb::dbNet_create $block fill_keepout]
$keepout setSpecial
set keepout_wire [odb::dbSWire_create $keepout ROUTED]

proc keep_out {layer_name x0 y0 x1 y1} {
    set layer [$::tech findLayer $layer_name]
    odb::dbSBox_create $::keepout_wire $layer $x0 $y0 $x1 $y1 NONE
}

proc neighbour_layers {layer_name} {
    set index [lsearch -exact $::fill_layers $layer_name]
    set layers {}
    foreach step {-1 1} {
        set other [expr {$index + $step}]
        if {$index >= 0 && $other >= 0 && $other < [llength $::fill_layers]} {
            lappend layers [lindex $::fill_layers $other]
        }
    }
    return $layers
}

set clock_nets 0
set trunk_nets 0
set keepout_boxes 0
set shape [odb::dbShape]
foreach net [$block getNets] {
    set clock [expr {[$net getSigType] eq "CLOCK"}]
    if {(!$clock && ![dict exists $slow_nets [$net getName]]) || [$net getWire] eq "NULL"} {
        continue
    }
    set rule [$net getNonDefaultRule]
    set trunk [expr {$rule ne "NULL" && [$rule getName] eq $trunk_rule}]
    set grow [dbu [expr {$trunk ? $trunk_clearance : $clock_clearance}]]
    incr clock_nets $clock
    incr trunk_nets $trunk

    set shapes [odb::dbWireShapeItr]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            continue
        }
        set layer_name [[$shape getTechLayer] getName]
        set x0 [expr {[$shape xMin] - $grow}]
        set y0 [expr {[$shape yMin] - $grow}]
        set x1 [expr {[$shape xMax] + $grow}]
        set y1 [expr {[$shape yMax] + $grow}]
        set layers [list $layer_name]
        if {$trunk || !$clock} {
            lappend layers {*}[neighbour_layers $layer_name]
        }
        foreach name $layers {
            keep_out $name $x0 $y0 $x1 $y1
            incr keepout_boxes
        }
    }
}
if {$clock_nets == 0} {
    fail "no routed clock net found to keep the fill from"
}

# Layers above the level's supply layer belong to the level above. The kit's
# density rules still hold in the level's own GDS, so the layer of the upper
# level's straps is filled between the places where those straps cross, and
# any other layer above stays empty.
set die [$block getDieArea]
set layer_max [lsearch -exact $fill_layers $supply_pin_layer]
if {$layer_max < 0} {
    fail "supply layer $supply_pin_layer is not a fill layer"
}
set upper_layer [expr {[info exists upper_strap_layer] ? $upper_strap_layer : ""}]
set upper_bands 0
foreach name [lrange $fill_layers [expr {$layer_max + 1}] end] {
    if {$name ne $upper_layer} {
        keep_out $name [$die xMin] [$die yMin] [$die xMax] [$die yMax]
        continue
    }
    set half [dbu [expr {$upper_strap_width / 2.0 + $upper_strap_clearance}]]
    for {set centre [dbu $upper_strap_offset]} {$centre - $half < [$die yMax]} \
            {incr centre [dbu $upper_strap_spacing]} {
        keep_out $name [$die xMin] [expr {max([$die yMin], $centre - $half)}] \
            [$die xMax] [expr {min([$die yMax], $centre + $half)}]
        incr upper_bands
    }
}

# A partition fills the upper layer itself, so the level above leaves that
# layer over the partition alone, and its straps must cross the partition
# where the partition's fill left room for them
if {[info exists partition_cell]} {
    set partition_settings [interp create]
    $partition_settings eval [list source $::env(FLOW_DIR)/$partition_cell/settings.tcl]
    foreach name {upper_strap_layer upper_strap_offset upper_strap_spacing upper_strap_width} {
        set partition_$name [$partition_settings eval [list set $name]]
    }
    interp delete $partition_settings

    set strap_centres {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach wire [$net getSWires] {
            foreach box [$wire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq $partition_upper_strap_layer
                        && [$box getDX] > [$box getDY]} {
                    lappend strap_centres [list [$box xMin] [$box xMax] [expr {([$box yMin] + [$box yMax]) / 2}] [$box getDY]]
                }
            }
        }
    }

    set crossings 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $partition_cell} {
            continue
        }
        set outline [$inst getBBox]
        keep_out $partition_upper_strap_layer [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax]
        foreach strap $strap_centres {
            lassign $strap x0 x1 centre width
            if {$x1 <= [$outline xMin] || $x0 >= [$outline xMax]
                    || $centre + $width / 2 <= [$outline yMin] || $centre - $width / 2 >= [$outline yMax]} {
                continue
            }
            set offset [expr {$centre - [$outline yMin] - [dbu $partition_upper_strap_offset]}]
            set spacing [dbu $partition_upper_strap_spacing]
            if {$width != [dbu $partition_upper_strap_width] || ($offset % $spacing + $spacing) % $spacing != 0} {
                fail "[$inst getName]: a $partition_upper_strap_layer strap at y [micron $centre] um, [micron $width] um wide, lies outside the partition's strap places"
            }
            incr crossings
        }
    }
    if {$crossings == 0} {
        fail "no $partition_upper_strap_layer strap crosses a partition"
    }
    puts "fill: $crossings $partition_upper_strap_layer strap crossings of the partitions lie where the partitions left room"
}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
density_fill -rules $rules_file
odb::dbNet_destroy $keepout

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
set die_area [expr {[micron [$die dx]] * [micron [$die dy]]}]
set counts [dict create]
set areas [dict create]
foreach name $fill_layers {
    dict set counts $name 0
    dict set areas $name 0.0
}
foreach fill [$block getFills] {
    set name [[$fill getTechLayer] getName]
    set box [$fill getRect]
    dict incr counts $name
    dict set areas $name [expr {[dict get $areas $name] + [micron [$box dx]] * [micron [$box dy]]}]
}

set stream [open $::env(STAGE_OUT).rpt w]
puts $stream [format "%-24s %12d" "clock nets kept clear" $clock_nets]
puts $stream [format "%-24s %12d" "of which trunk nets" $trunk_nets]
puts $stream [format "%-24s %12d" "slow data nets kept clear" [dict size $slow_nets]]
puts $stream [format "%-24s %12d" "keep-out boxes" $keepout_boxes]
puts $stream ""
puts $stream [format "%-12s %10s %14s %10s" layer shapes "area um2" "of die %"]
set empty {}
foreach name $fill_layers {
    set area [dict get $areas $name]
    puts $stream [format "%-12s %10d %14.0f %10.2f" $name [dict get $counts $name] $area \
        [expr {100.0 * $area / $die_area}]]
    if {[dict get $counts $name] == 0 && ([lsearch -exact $fill_layers $name] <= $layer_max || $name eq $upper_layer)} {
        lappend empty $name
    }
}
close $stream

if {[llength $empty] > 0} {
    fail "no fill on [join $empty {, }]"
}

save_stage
