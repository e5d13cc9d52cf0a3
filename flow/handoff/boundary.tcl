# ============================================================================
# boundary.tcl : worst slack overall and across the partition boundary
# ============================================================================

# ----------------------------------------------------------------------------
# Worst slack
# ----------------------------------------------------------------------------
figure slack setup [format %.4f [worst_slack -max]]
figure slack hold [format %.4f [worst_slack -min]]

# ----------------------------------------------------------------------------
# Paths into and out of the partitions
# ----------------------------------------------------------------------------
# Flat, these pins belong to the hierarchy and the paths pass through them.
# Through the views they are the pins of the partitions' cells, where the
# inward paths end and the outward ones begin. The clock pin is left out,
# because a path launched inside a view starts at it.
set boundary {inward {} outward {}}
foreach instance $::env(PARTITION_INSTANCES) {
    foreach pin [get_pins -quiet $instance/*] {
        if {[lindex [split [get_full_name $pin] /] end] in $::env(CLOCK_PINS)} {
            continue
        }
        switch [get_property $pin direction] {
            input {dict lappend boundary inward $pin}
            output {dict lappend boundary outward $pin}
        }
    }
}

dict for {direction pins} $boundary {
    if {[llength $pins] == 0} {
        stop "no $direction pin on the partitions $::env(PARTITION_INSTANCES)"
    }
    foreach {side delay} {setup max hold min} {
        set path [lindex [find_timing_paths -through $pins -path_delay $delay \
            -group_path_count 1 -sort_by_slack] 0]
        if {$path eq ""} {
            figure boundary $side $direction none
            continue
        }
        figure boundary $side $direction [format %.4f [get_property $path slack]] \
            [get_full_name [get_property $path startpoint]] \
            [get_full_name [get_property $path endpoint]]
    }
}

# ----------------------------------------------------------------------------
# Path reports
# ----------------------------------------------------------------------------
set report $::env(PATH_REPORT)
report_checks -path_delay max -group_path_count 3 -digits 3 > $report
report_checks -path_delay min -group_path_count 3 -digits 3 >> $report
dict for {direction pins} $boundary {
    report_checks -through $pins -path_delay max -group_path_count 3 -digits 3 >> $report
    report_checks -through $pins -path_delay min -group_path_count 3 -digits 3 >> $report
}

figure end
close $figures
