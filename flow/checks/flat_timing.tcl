# ============================================================================
# flat_timing.tcl : slack of both levels timed flat, by path group
# ============================================================================

source [file join [file dirname [info script]] flat_link.tcl]

# ----------------------------------------------------------------------------
# Worst slack
# ----------------------------------------------------------------------------
figure slack setup [format %.4f [worst_slack -max]]
figure slack hold [format %.4f [worst_slack -min]]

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
# Path reports
# ----------------------------------------------------------------------------
set report $::env(PATH_REPORT)
report_checks -path_delay max -group_path_count 5 -digits 3 > $report
report_checks -path_delay min -group_path_count 5 -digits 3 >> $report
report_checks -through $boundary -path_delay max -group_path_count 5 -digits 3 >> $report
report_checks -through $boundary -path_delay min -group_path_count 5 -digits 3 >> $report

figure end
close $figures
