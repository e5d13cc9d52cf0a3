# ============================================================================
# corners.tcl : fayette_core corners, constraint check and repair
# ============================================================================

source $::env(FLOW_DIR)/common/corners.tcl

# Each corner reads the routed partition's timing view of that corner, which
# the partition's flow writes in a session of its own
rename corner_libs kit_corner_libs
proc corner_libs {corner} {
    set view $::env(PARTITION_VIEW_DIR)/${::partition_cell}_$corner.lib
    if {![file exists $view]} {
        fail "no timing view of $::partition_cell for the $corner corner: $view"
    }
    return [concat [kit_corner_libs $corner] [list $view]]
}

# After repair the timer lists the top's unread inputs (the upper APB write
# data and address bits, apb_penable) as endpoints. A port that drives no pin
# has no path to time, so it is no gap. Every other line counts as in the
# common check.
proc check_constraints {} {
    set report $::env(STAGE_OUT).check_setup.rpt
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops \
        -generated_clocks > $report
    set stream [open $report]
    set lines [split [read $stream] \n]
    close $stream

    set gaps {}
    set listing ""
    foreach line $lines {
        if {[regexp {^Warning: There (?:is|are) \d+ unconstrained endpoints?\.} $line]} {
            set listing endpoints
        } elseif {[regexp {^Warning: There (?:is|are) } $line]} {
            set listing ""
            lappend gaps $line
        } elseif {$listing eq "endpoints" && [regexp {^\s+(\S+)$} $line -> name]} {
            set port [[ord::get_db_block] findBTerm $name]
            if {$port ne "NULL" && [$port getIoType] eq "INPUT"
                    && ([$port getNet] eq "NULL" || [llength [[$port getNet] getITerms]] == 0)} {
                continue
            }
            set pin [get_pins -quiet $name]
            if {$pin eq ""} {
                set pin [get_ports -quiet $name]
            }
            if {$pin eq "" || [llength [find_timing_paths -to $pin -path_delay max]] == 0} {
                lappend gaps "unconstrained endpoint $name"
            }
        } else {
            set listing ""
        }
    }
    if {[llength $gaps] > 0} {
        fail "constraint gaps, listed in $report:\n[join [lrange $gaps 0 20] \n]"
    }
}

# Design-rule repair as in the partition, with test_mode freed as well as
# scan_en. The case analysis of either mode holds test_mode constant, which
# hid its net to the reset bypass muxes from repair (1.8 ns edges at
# sign-off). The slew margin is wider than the partition's, for the load of
# the diodes at the partitions' edges on the strips' long wires.
proc repair_design_rules {} {
    unset_case_analysis [get_ports {scan_en test_mode}]
    repair_design -slew_margin $::top_slew_margin
    read_built_constraints
    set_hold_margins
}

# ----------------------------------------------------------------------------
# Hold margin between the levels
# ----------------------------------------------------------------------------
# The top sees each partition only through its timing view, and flat timing
# reads less hold slack between the levels than the top's repair does. A
# path into a partition ends at a check on the partition's clock pin, and a
# path out of one at a top register or clock gate that its outputs reach.
# Those clock pins take the level margin as well, so that repair leaves the
# paths between the levels that much more hold slack than the rest.
rename set_hold_margins set_macro_hold_margins
proc set_hold_margins {} {
    set_macro_hold_margins

    set pins {}
    set outputs {}
    foreach name $::partition_instances {
        lappend pins [get_pins $name/$::clock_port]
        foreach pin [get_pins $name/*] {
            if {[get_property $pin direction] eq "output"} {
                lappend outputs $pin
            }
        }
    }

    # The top instance, with an empty name, stands for the output ports
    foreach cell [get_fanout -from $outputs -endpoints_only -only_cells] {
        if {[get_full_name $cell] eq ""} {
            continue
        }
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin direction] eq "input" && [get_property $pin is_clock]} {
                lappend pins $pin
            }
        }
    }
    set_clock_uncertainty -hold [expr {$::hold_uncertainty + $::level_hold_margin}] $pins
}
