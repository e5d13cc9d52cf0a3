# ============================================================================
# flat_timing.tcl : slack of both levels timed flat
# ============================================================================

source [file join [file dirname [info script]] flat_link.tcl]

# ----------------------------------------------------------------------------
# Worst slack
# ----------------------------------------------------------------------------
figure slack setup [format %.4f [worst_slack -max]]
figure slack hold [format %.4f [worst_slack -min]]

# ----------------------------------------------------------------------------
# Paths between the levels
# ----------------------------------------------------------------------------
foreach pattern $::env(BOUNDARY_PINS) {
    set pins [get_pins -quiet $pattern]
    if {[llength $pins] == 0} {
        stop "no pin matches $pattern"
    }
    foreach {side delay} {setup max hold min} {
        set path [lindex [find_timing_paths -through $pins -path_delay $delay \
            -group_path_count 1 -sort_by_slack] 0]
        if {$path eq ""} {
            figure boundary $side $pattern none
            continue
        }
        figure boundary $side $pattern [format %.4f [get_property $path slack]] \
            [get_full_name [get_property $path startpoint]] \
            [get_full_name [get_property $path endpoint]]
    }
}

# ----------------------------------------------------------------------------
# Path reports
# ----------------------------------------------------------------------------
set report $::env(PATH_REPORT)
report_checks -path_delay max -group_path_count 5 -digits 3 > $report
report_checks -path_delay min -group_path_count 5 -digits 3 >> $report
foreach pattern $::env(BOUNDARY_PINS) {
    set pins [get_pins $pattern]
    report_checks -through $pins -path_delay max -group_path_count 3 -digits 3 >> $report
    report_checks -through $pins -path_delay min -group_path_count 3 -digits 3 >> $report
}

figure end
close $figures
