# ============================================================================
# views.tcl : abstract and timing view of a routed block, one corner
# ============================================================================

source $::env(FLOW_DIR)/common/open.tcl

# A level whose partitions are given by their routed netlists and parasitics
# is read flat, so that its view carries none of the partition views' error.
# Otherwise the top's corner rules add its partition's views to each corner.
set flat [expr {$::env(VIEW_CORNER) ne "abstract" && [info exists ::env(PARTITION_NETLIST)]
    && $::env(PARTITION_NETLIST) ne ""}]
if {$flat} {
    # The partition's memories come with its netlist
    set partition_settings [interp create]
    $partition_settings eval [list source $::env(FLOW_DIR)/$::partition_cell/settings.tcl]
    set ::macro_masters [$partition_settings eval {set macro_masters}]
    interp delete $partition_settings
    source $::env(FLOW_DIR)/common/corners.tcl
} else {
    source $::env(FLOW_DIR)/$stage_corners
}

# A view takes seconds, and the flow may write several at once
set_thread_count 1

# One corner alone in the session: with several loaded, every view takes the
# slow corner's clock-to-output and hides hold misses at the top.
set corner $::env(VIEW_CORNER)

# The top's port driver must not enter every arc of the view
set ::no_port_drivers 1
set ::clock_tree_built 1

if {$corner eq "abstract"} {
    read_corners slow
    read_db $::env(STAGE_IN)

    # Fill would mark the layer above the supply as occupied, over which the
    # upper level runs its straps, and the upper level's fill keeps off the
    # block on that layer anyway
    foreach fill [[ord::get_db_block] getFills] {
        odb::dbFill_destroy $fill
    }
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_FILE)
    exit
}

# ----------------------------------------------------------------------------
# Ports bounded without clock latency
# ----------------------------------------------------------------------------
# A set_max_delay -ignore_clock_latency from an input port bounds the data
# path alone, while a setup arc of the view counts the view's own clock tree
# in its favour. The upper level times such a port by the same bound (the
# functional reset ports), so their setup arcs are taken from a second view
# written with ideal clocks, which gives no such credit. In a mode that
# times the port on a propagated clock the arc is then pessimistic by the
# view's clock tree.
proc latency_free_ports {} {
    set written $::env(STAGE_OUT).exceptions.sdc
    write_sdc -digits 6 $written
    set stream [open $written]
    set text [string map [list "\\\n" " "] [read $stream]]
    close $stream
    file delete $written

    set ports {}
    foreach line [split $text \n] {
        if {![regexp {^set_max_delay .*-ignore_clock_latency} $line]
                || ![regexp {\s-from\s+(.*?)(?:\s-to\s|\s-through\s|$)} $line -> from]} {
            continue
        }
        foreach {match name} [regexp -all -inline {get_ports \{([^\}]+)\}} $from] {
            lappend ports $name
        }
    }
    return [lsort -unique $ports]
}

# Start and end of the group that opens at or after index start
proc group_bounds {text start} {
    set open [string first "\{" $text $start]
    set depth 0
    set length [string length $text]
    for {set index $open} {$index < $length} {incr index} {
        switch -- [string index $text $index] {
            "\{" {incr depth}
            "\}" {
                incr depth -1
                if {$depth == 0} {
                    return [list $start $index]
                }
            }
        }
    }
    fail "unbalanced group at $start in a timing view"
}

# Timing groups of a pin block, as {start end} pairs
proc timing_groups {text} {
    set groups {}
    set start 0
    while {[set found [string first "timing() \{" $text $start]] >= 0} {
        set bounds [group_bounds $text $found]
        lappend groups $bounds
        set start [expr {[lindex $bounds 1] + 1}]
    }
    return $groups
}

proc pin_block {text name} {
    set found [string first "pin(\"$name\") \{" $text]
    if {$found < 0} {
        fail "no pin $name in the timing view"
    }
    return [group_bounds $text $found]
}

proc read_text {file} {
    set stream [open $file]
    set text [read $stream]
    close $stream
    return $text
}

read_corners $corner
if {$flat} {
    read_physical
    read_verilog $::env(PARTITION_NETLIST)
    read_verilog $::env(NETLIST)
    link_design -hier $::env(DESIGN)
    read_spef $::env(SPEF_FILE)
    foreach instance $::partition_instances {
        read_spef -path $instance $::env(PARTITION_SPEF)
    }
} else {
    read_db $::env(STAGE_IN)
    read_spef $::env(SPEF_FILE)
}
read_constraints
set_propagated_clock [all_clocks]
set ideal_ports [latency_free_ports]

# ----------------------------------------------------------------------------
# Every mode in one view
# ----------------------------------------------------------------------------
# The upper level takes one view a corner for all its modes, so the view
# holds the paths of each. With the mode ports free, the scan and the
# functional paths, and the test-mode reset bypass, all get arcs, and each
# arc keeps the worst of them. A mode then sets its own values at the upper
# level and times a subset of these paths, never one that the view lacks.
unset_case_analysis [get_ports -quiet {scan_en test_mode}]

# A port exception of one mode must not drop arcs that another mode times.
# The functional reset ports have no hold check, but the test modes check
# removal on the same ports.
unset_path_exceptions -setup -from [all_inputs]
unset_path_exceptions -hold -from [all_inputs]

# Every mode holds the mode ports constant at the upper level, which times no
# path from them. Their own arcs are left out, so that the case analysis of
# the upper level meets no arc of the view.
set_false_path -from [get_ports -quiet {scan_en test_mode}]

write_timing_model -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN) $::env(VIEW_FILE)

if {[llength $ideal_ports] > 0} {
    set ideal_file $::env(STAGE_OUT).ideal.lib
    unset_propagated_clock [all_clocks]
    write_timing_model -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN) $ideal_file
    set view [read_text $::env(VIEW_FILE)]
    set ideal [read_text $ideal_file]
    file delete $ideal_file

    # Setup groups of the ideal view, with their tables' templates renamed
    set templates {}
    foreach port $ideal_ports {
        lassign [pin_block $ideal $port] first last
        set block [string range $ideal $first $last]
        set arcs ""
        foreach group [timing_groups $block] {
            set arc [string range $block {*}$group]
            if {![regexp {timing_type : setup_} $arc]} {
                continue
            }
            foreach {match template} [regexp -all -inline {\((template_\d+)\)} $arc] {
                dict set templates $template 1
            }
            append arcs "      [regsub -all {\((template_\d+)\)} $arc {(\1_ideal)}]\n"
        }
        if {$arcs eq ""} {
            fail "the ideal view has no setup arc on $port"
        }

        # The propagated view's setup groups of the pin give way to them
        lassign [pin_block $view $port] first last
        set block [string range $view $first $last]
        foreach group [lreverse [timing_groups $block]] {
            if {[regexp {timing_type : setup_} [string range $block {*}$group]]} {
                set block [string replace $block {*}$group ""]
            }
        }
        set block "[string range $block 0 end-1]$arcs    \}"
        set view [string replace $view $first $last $block]
        puts "[llength [regexp -all -inline {timing_type : setup_} $arcs]] setup arcs of $port without clock latency"
    }

    set definitions ""
    foreach template [dict keys $templates] {
        set found [string first "lu_table_template($template) \{" $ideal]
        set definition [string range $ideal {*}[group_bounds $ideal $found]]
        append definitions "  [string map [list $template ${template}_ideal] $definition]\n"
    }
    set cell [string first "  cell (" $view]
    set view [string replace $view $cell $cell "$definitions "]

    set stream [open $::env(VIEW_FILE) w]
    puts -nonewline $stream $view
    close $stream
}
