# ============================================================================
# scan_tree_timing.tcl : paths from the scan_en and test_mode ports
# ============================================================================

source [file join [file dirname [info script]] flat_link.tcl]

# ----------------------------------------------------------------------------
# Test control ports
# ----------------------------------------------------------------------------
# The mode constraints fix both ports by case analysis, which hides their own
# trees. Here they are left free and take the tester's budget on every test
# clock, as the other test-mode inputs do on theirs.
source /opt/signoff/sdc.tcl
set controls [get_ports {scan_en test_mode}]
unset_case_analysis $controls

set budget $::env(CONTROL_INPUT_DELAY)
foreach clock [all_clocks] {
    set reference [at_mean_arrival [get_name $clock]]
    set_input_delay {*}$reference -add_delay -max $budget $controls
    set_input_delay {*}$reference -add_delay -min 0.0 $controls
    figure budget [get_name $clock] $budget [get_property $clock period]
}

# The partitions take test_mode at a pin that loads nothing but its antenna
# diode, so no check ends there. The loads of each pin get the clock's period
# as a maximum delay and 0 as a minimum, so that the tree up to the pin is
# timed too.
set partition_loads {}
foreach partition $::env(PARTITION_INSTANCES) {
    set loads [get_pins -quiet -of_objects [get_nets $partition/test_mode] -filter "direction == input"]
    if {[llength $loads] == 0} {
        stop "the test_mode pin of $partition loads nothing"
    }
    foreach pin $loads {
        lappend partition_loads $pin
        figure partition_load $partition [get_full_name $pin]
    }
}
set period [get_property [get_clocks $::env(CLOCK_NAME)] period]
set_max_delay $period -to $partition_loads
set_min_delay 0.0 -to $partition_loads

# ----------------------------------------------------------------------------
# Endpoints
# ----------------------------------------------------------------------------
# One line an endpoint and side, the worst path from the port to it
foreach port {scan_en test_mode} {
    set bound [expr {[llength [get_fanout -from [get_ports $port] -endpoints_only -flat]] + 1}]
    foreach {side delay} {setup max hold min} {
        foreach path [find_timing_paths -from [get_ports $port] -path_delay $delay \
                          -group_path_count $bound -endpoint_path_count 1 -sort_by_slack] {
            figure endpoint $side $port [format %.4f [get_property $path slack]] \
                [string map {" " _} [$path check_role]] \
                [get_full_name [get_property $path endpoint]]
        }
    }
}

# ----------------------------------------------------------------------------
# Path reports
# ----------------------------------------------------------------------------
set report $::env(PATH_REPORT)
close [open $report w]
foreach port {scan_en test_mode} {
    foreach delay {max min} {
        report_checks -from [get_ports $port] -path_delay $delay -group_path_count 1 \
            -format full_clock_expanded -digits 3 >> $report
    }
}

figure end
close $figures
