# ============================================================================
# eco.tcl : timing repair rounds on the routed database
# ============================================================================

source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/$stage_corners
source $::env(FLOW_DIR)/common/parasitics.tcl
source $::env(LAYOUT_OPTIONS)

set corners {slow fast}
open_corners $corners

set clock_layer_min Metal4
set clock_layer_max Metal5
set_layer_limits
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$clock_layer_max

set block [ord::get_db_block]

proc extract_routes {} {
    extract_corners $::env(STAGE_OUT) $::corners
    read_built_constraints
}

proc delete_spefs {} {
    foreach corner $::corners {
        file delete $::env(STAGE_OUT)_$corner.spef
    }
}

# Worst slack over the corners less the margin, in ns
proc shortfall {side margin} {
    return [expr {[worst_slack [expr {$side eq "setup" ? "-max" : "-min"}]] - $margin}]
}

# Master, orientation and place of every cell but fill
proc cell_states {} {
    set states [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
            dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getOrient] {*}[$inst getLocation]]
        }
    }
    return $states
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    return [lsort $pins]
}

# ----------------------------------------------------------------------------
# Routed timing
# ----------------------------------------------------------------------------
extract_routes

set stream [open $::env(STAGE_OUT).rpt w]
puts $stream [format "%-24s %12.3f ns" "setup margin" $eco_setup_margin]
puts $stream [format "%-24s %12.3f ns" "hold margin" $eco_hold_margin]
puts $stream "\nExtracted routes before the rounds"
corner_figures $corners $stream

# A clean database passes through file for file
set setup_short [shortfall setup $eco_setup_margin]
set hold_short [shortfall hold $eco_hold_margin]
if {$setup_short >= 0 && $hold_short >= 0} {
    puts $stream "\nNo slack below its margin: the routed database passes through unchanged"
    close $stream
    puts "eco: no slack below its margin, [file tail $::env(STAGE_IN)] passes through unchanged"
    file copy -force $::env(STAGE_IN) $::env(STAGE_OUT).odb
    file copy -force [file rootname $::env(STAGE_IN)].def $::env(STAGE_OUT).def
    delete_spefs

    # The copies keep their source's time cut to the whole second, so make
    # would find them older than the routed database and run this stage on
    # every call. They are dated after it.
    set stamp [expr {max([clock seconds], [file mtime $::env(STAGE_IN)] + 1)}]
    file mtime $::env(STAGE_OUT).def $stamp
    file mtime $::env(STAGE_OUT).odb $stamp
    exit
}

# ----------------------------------------------------------------------------
# Rounds
# ----------------------------------------------------------------------------
# Repair times the routed nets on their extraction and the nets that it adds
# without wires, so a round can end a few ps short of the margin. The next
# round mends that.
set rounds_max 3
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set diode_cell sg13g2_antennanp
set antenna_margin 10
set antenna_rounds_max 3
set drc_report $::env(STAGE_OUT).drc.rpt

set start_cells [cell_states]
set rerouted 0
set round 0
while {($setup_short < 0 || $hold_short < 0) && $round < $rounds_max} {
    incr round
    puts [format "eco: round %d, setup %.3f ns and hold %.3f ns against the margins" $round $setup_short $hold_short]

    # Fill out, so that new and larger cells find room
    remove_fillers
    set cells_before [cell_states]
    set pins_before [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            dict set pins_before [$net getName] [net_pins $net]
        }
    }

    # A side that meets its margin is left alone, because setup repair on a
    # routed database otherwise resizes cells all over the die
    global_route -start_incremental
    if {$setup_short < 0} {
        repair_timing -setup -setup_margin $eco_setup_margin {*}$eco_repair_tool_options
    }
    if {$hold_short < 0} {
        repair_timing -hold -hold_margin $eco_hold_margin {*}$eco_hold_tool_options
    }

    # Cells that the round neither adds nor changes stay where they are
    set cells_after [cell_states]
    set held {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [dict get $cells_after $name]
                && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }

    # A net whose pins changed, or one of whose cells moved or changed, loses
    # its wire, so that the router joins it anew. Every other wire stays.
    set cells_after [cell_states]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$net getName]
        set touched [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
        foreach iterm [$net getITerms] {
            set cell [[$iterm getInst] getName]
            if {![dict exists $cells_before $cell] || [dict get $cells_before $cell] ne [dict get $cells_after $cell]} {
                set touched 1
            }
        }
        if {$touched} {
            incr rerouted
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    global_route -end_incremental

    # Fill goes in before the routes, which then see its rails
    filler_placement $fill_cells
    global_connect
    check_cells
    check_supply

    # Rerouted long nets can break the antenna ratio again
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
    if {$violations > 0 || $antenna_violations > 0} {
        save_stage
        fail "round $round left $violations router violations and $antenna_violations antenna violations"
    }

    extract_routes
    puts $stream "\nExtracted routes after round $round"
    corner_figures $corners $stream
    set setup_short [shortfall setup $eco_setup_margin]
    set hold_short [shortfall hold $eco_hold_margin]
}
check_constraints

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
set end_cells [cell_states]
set added 0
set changed 0
dict for {name state} $end_cells {
    if {![dict exists $start_cells $name]} {
        incr added
    } elseif {[dict get $start_cells $name] ne $state} {
        incr changed
    }
}
set removed [expr {[dict size $start_cells] - ([dict size $end_cells] - $added)}]

puts $stream ""
cell_figures $stream
puts $stream [format "%-24s %12d" "rounds" $round]
puts $stream [format "%-24s %12d" "cells added" $added]
puts $stream [format "%-24s %12d" "cells changed or moved" $changed]
puts $stream [format "%-24s %12d" "cells removed" $removed]
puts $stream [format "%-24s %12d" "nets routed again" $rerouted]
close $stream
delete_spefs

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 \
    > $::env(STAGE_OUT).setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3 \
    > $::env(STAGE_OUT).hold.rpt

save_stage

if {$setup_short < 0 || $hold_short < 0} {
    fail [format "after %d rounds setup is %.3f ns and hold %.3f ns against the margins" \
        $round $setup_short $hold_short]
}
