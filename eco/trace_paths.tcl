# ============================================================================
# trace_paths.tcl : nets on the worst path of chosen endpoints
# ============================================================================

set results [open $::env(RESULTS) w]

proc emit {args} {
    puts $::results [join $args \t]
}

proc stop {reason} {
    emit error $reason
    close $::results
    puts "ERROR: $reason"
    exit 1
}

# ============================================================================
# Design, parasitics and constraints
# ============================================================================
foreach path [concat $::env(LIBERTY_FILES) $::env(NETLIST_FILE) $::env(SPEF_FILE) $::env(SDC_FILE) \
                  $::env(REQUESTS)] {
    if {![file readable $path]} {
        stop "cannot read $path"
    }
}

sta::set_thread_count 1
if {[catch {
    foreach lib $::env(LIBERTY_FILES) {
        read_liberty $lib
    }
    read_verilog $::env(NETLIST_FILE)
    link_design $::env(DESIGN)
    read_spef $::env(SPEF_FILE)
} message]} {
    stop "reading the design: $message"
}

# Port budgets count from the mean clock arrival of the built tree
set ::clock_tree_built 1
if {[catch {source $::env(SDC_FILE)} message]} {
    stop "$::env(SDC_FILE): $message"
}

# Analysis as sign-off sets it
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The parasitics are read again after the SDC, as sign-off does. The timer
# keeps the net models of the SDC's first arrival request, which a later
# set_load would not reach.
if {[catch {read_spef $::env(SPEF_FILE)} message]} {
    stop "reading the parasitics again: $message"
}
sta::worst_slack_cmd max
sta::worst_slack_cmd min

# ============================================================================
# Path helpers
# ============================================================================
proc net_name {pin} {
    if {[$pin is_top_level_port]} {
        set net [get_nets -quiet [get_full_name $pin]]
    } else {
        set net [$pin net]
    }
    if {$net in {NULL {}}} {
        return ""
    }
    return [get_full_name $net]
}

proc find_object {name} {
    set found [get_pins -quiet $name]
    if {[llength $found] == 0} {
        set found [get_ports -quiet $name]
    }
    if {[llength $found] != 1} {
        return ""
    }
    return $found
}

# Pins run from the end of a path back to its clock source. The launch clock
# starts at the first clock pin, and the data path is everything ahead of it.
set emitted {}
proc emit_path {request path data_role clock_role} {
    set role $data_role
    foreach pin [$path pins] {
        if {$role eq $data_role && [sta::is_clock $pin]} {
            set role $clock_role
        }
        set net [net_name $pin]
        if {$net ne "" && ![dict exists $::emitted $request $role $net]} {
            dict set ::emitted $request $role $net 1
            emit net $request $role $net
        }
    }
}

proc clock_name {clock} {
    if {$clock in {NULL {}}} {
        return -
    }
    return [get_name $clock]
}

# ============================================================================
# Requests
# ============================================================================
# Each line: request, kind, side (max or min), the timer's check, endpoint,
# and the sign-off's startpoint or '-'. A path request takes the worst path
# of its check, a clock request the early and late clock paths of a clock
# pin, and a reference request those of the register whose clock arrival
# the port budgets of one clock count from.
proc answer {line} {
    lassign [split $line \t] request kind side check endpoint start
    set end_object [find_object $endpoint]
    if {$end_object eq ""} {
        emit none $request "no single pin or port named $endpoint"
        return
    }

    # Clock paths of a clock pin
    if {$kind in {clock reference}} {
        set role [expr {$kind eq "clock" ? "clock" : "reference_clock"}]
        set vertex [lindex [$end_object vertices] 0]
        set found 0
        foreach edge_side {max min} {
            set path [sta::vertex_worst_arrival_path $vertex $edge_side]
            if {$path ne "NULL"} {
                incr found
                emit_path $request $path $role $role
            }
        }
        if {$found == 0} {
            emit none $request "no clock arrives at $endpoint"
        } else {
            emit clock $request
        }
        return
    }

    # The worst path of the check, through the sign-off's startpoint where
    # the timer finds one
    set through {}
    set start_object [expr {$start eq "-" ? "" : [find_object $start]}]
    if {$start_object ne ""} {
        set through [list -through $start_object]
    }
    set chosen ""
    foreach attempt [list $through {}] {
        foreach path_end [find_timing_paths -path_delay $side {*}$attempt -to $end_object \
                              -group_path_count 100 -endpoint_path_count 1] {
            if {[$path_end check_role] eq $check
                    && ($chosen eq "" || [$path_end slack] < [$chosen slack])} {
                set chosen $path_end
            }
        }
        if {$chosen ne ""} {
            set pinned [expr {[llength $attempt] > 0 || $start eq "-"}]
            break
        }
    }
    if {$chosen eq ""} {
        emit none $request "no $check path ends at $endpoint"
        return
    }

    set start_pin [get_property $chosen startpoint]
    set start_name [expr {$start_pin in {NULL {}} ? "-" : [get_full_name $start_pin]}]
    emit path $request [format %.6f [sta::time_sta_ui [$chosen slack]]] $start_name $pinned \
        [clock_name [get_property $chosen startpoint_clock]] [clock_name [$chosen target_clk]]
    emit_path $request [$chosen path] data launch_clock
    set capture [$chosen target_clk_path]
    if {$capture ne "NULL"} {
        emit_path $request $capture capture_clock capture_clock
    }
}

# ============================================================================
# Answers
# ============================================================================
set stream [open $::env(REQUESTS)]
set lines [split [read -nonewline $stream] \n]
close $stream
foreach line $lines {
    if {[catch {answer $line} message]} {
        stop "[lindex [split $line \t] 4]: $message"
    }
}

emit end
close $results
