# ============================================================================
# flat_timing.tcl : slack of both levels timed flat, by path group
# ============================================================================

source [file join [file dirname [info script]] flat_link.tcl]

# ----------------------------------------------------------------------------
# Worst slack
# ----------------------------------------------------------------------------
# Recovery and removal make up the asynchronous path group, and every other
# group counts as setup or hold
proc slack_figure {check paths} {
    if {[llength $paths] == 0} {
        figure slack $check none
    } else {
        figure slack $check [format %.4f [get_property [lindex $paths 0] slack]]
    }
}

foreach {side check delay} {setup recovery max hold removal min} {
    set data {}
    set asynchronous {}
    foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] {
        if {[$path path_group_name] eq "asynchronous"} {
            lappend asynchronous $path
        } else {
            lappend data $path
        }
    }
    slack_figure $side $data
    slack_figure $check $asynchronous
}

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------
set partitions $::env(PARTITION_INSTANCES)
set clock $::env(CLOCK_NAME)

# Every pin of a partition but its clock pin lies between the levels
set boundary {}
foreach partition $partitions {
    foreach pin [get_pins -quiet $partition/*] {
        if {[get_property $pin direction] in {input output bidirect}
                && [get_full_name $pin] ne "$partition/$clock"} {
            lappend boundary $pin
        }
    }
}
if {[llength $boundary] == 0} {
    stop "no pin of the partitions $partitions lies between the levels"
}

set top_objects [concat [all_inputs] [all_outputs]]
foreach cell [get_cells *] {
    if {![get_property $cell is_hierarchical]} {
        lappend top_objects $cell
    }
}

proc level_of {pin} {
    set name [get_full_name $pin]
    foreach partition $::partitions {
        if {[string first $partition/ $name] == 0} {
            return $partition
        }
    }
    return top
}

# Whether every point of a path lies in one level
proc stays_in {path level} {
    foreach point [get_property $path points] {
        if {[level_of [get_property $point pin]] ne $level} {
            return 0
        }
    }
    return 1
}

# ----------------------------------------------------------------------------
# Paths by group
# ----------------------------------------------------------------------------
# Paths between the levels are those through a partition pin. A path from a
# level back into itself could still leave it on the way, so of the paths
# that start and end in one level the worst that never leaves it is taken.
# Each group gives one line a side: its slack, start and end, or none.
set search_count 50

proc group_figure {group side path} {
    if {$path eq ""} {
        figure group $side $group none
    } else {
        figure group $side $group [format %.4f [get_property $path slack]] \
            [get_full_name [get_property $path startpoint]] \
            [get_full_name [get_property $path endpoint]]
    }
}

proc worst_inside {objects level delay} {
    set paths [find_timing_paths -from $objects -to $objects -path_delay $delay \
        -group_path_count $::search_count -sort_by_slack]
    foreach path $paths {
        if {[stays_in $path $level]} {
            return $path
        }
    }
    if {[llength $paths] > 0} {
        stop "the worst $::search_count $delay paths from $level back to $level all leave it"
    }
    return ""
}

foreach {side delay} {setup max hold min} {
    set path [lindex [find_timing_paths -through $boundary -path_delay $delay \
        -group_path_count 1 -sort_by_slack] 0]
    group_figure between $side $path

    set worst ""
    foreach partition $partitions {
        set path [worst_inside [get_cells $partition/*] $partition $delay]
        if {$path ne "" && ($worst eq "" || [get_property $path slack] < [get_property $worst slack])} {
            set worst $path
        }
    }
    group_figure partitions $side $worst

    set path [worst_inside $top_objects top $delay]
    group_figure top $side $path
}

# ----------------------------------------------------------------------------
# Reset ports
# ----------------------------------------------------------------------------
# Each port is listed with the clock of the domain that it resets. The
# registers of that domain whose asynchronous pins the port reaches are
# counted, and so are those of them that no removal or no recovery check
# times from the port. A hold false path on the port would leave every one
# of them untimed.
proc reset_paths {port delay check bound} {
    set found {}
    set seen {}
    foreach path [find_timing_paths -from $port -path_delay $delay -group_path_count $bound \
                      -endpoint_path_count 1 -sort_by_slack] {
        set endpoint [get_full_name [get_property $path endpoint]]
        if {[$path check_role] eq $check && ![dict exists $seen $endpoint]} {
            dict set seen $endpoint 1
            lappend found $path
        }
    }
    return $found
}

proc untimed_count {reached paths clock} {
    set timed {}
    foreach path $paths {
        if {[get_name [get_property $path endpoint_clock]] eq $clock} {
            dict set timed [get_full_name [get_property $path endpoint]] 1
        }
    }
    set count 0
    foreach pin $reached {
        if {![dict exists $timed $pin]} {
            incr count
        }
    }
    return $count
}

set reset_ports {}
foreach entry $::env(RESET_PORTS) {
    if {![regexp {^([^:]+):([^:]+)$} $entry -> name clock_of_port]} {
        stop "reset port entry $entry is not PORT:CLOCK"
    }
    set port [get_ports -quiet $name]
    if {$port eq ""} {
        stop "reset port $name does not exist"
    }
    if {[get_clocks -quiet $clock_of_port] eq ""} {
        stop "clock $clock_of_port of reset port $name does not exist"
    }
    lappend reset_ports $name $clock_of_port

    set endpoints [get_fanout -from $port -endpoints_only -flat]
    set domain_pins {}
    foreach pin [all_registers -clock $clock_of_port -async_pins] {
        dict set domain_pins [get_full_name $pin] 1
    }
    set reached {}
    foreach pin $endpoints {
        if {[dict exists $domain_pins [get_full_name $pin]]} {
            lappend reached [get_full_name $pin]
        }
    }

    # At most one path an endpoint, so the bound holds them all
    set bound [expr {[llength $endpoints] + 1}]
    set removal [reset_paths $port min removal $bound]
    set recovery [reset_paths $port max recovery $bound]
    figure reset domain $name $clock_of_port [llength $reached] \
        [untimed_count $reached $removal $clock_of_port] [untimed_count $reached $recovery $clock_of_port]
    foreach {check paths} [list removal $removal recovery $recovery] {
        if {[llength $paths] == 0} {
            figure reset $check $name 0 none
        } else {
            set worst [lindex $paths 0]
            figure reset $check $name [llength $paths] [format %.4f [get_property $worst slack]] \
                [get_full_name [get_property $worst endpoint]]
        }
    }
}

# ----------------------------------------------------------------------------
# Path reports
# ----------------------------------------------------------------------------
set report $::env(PATH_REPORT)
report_checks -path_delay max -group_path_count 5 -digits 3 > $report
report_checks -path_delay min -group_path_count 5 -digits 3 >> $report
report_checks -through $boundary -path_delay max -group_path_count 5 -digits 3 >> $report
report_checks -through $boundary -path_delay min -group_path_count 5 -digits 3 >> $report

# Worst removal and recovery from each reset port, with the clock paths
foreach {name clock_of_port} $reset_ports {
    foreach delay {min max} {
        report_checks -from [get_ports $name] -path_delay $delay -path_group asynchronous \
            -group_path_count 1 -format full_clock_expanded -digits 3 >> $report
    }
}

figure end
close $figures
