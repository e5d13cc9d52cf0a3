# ============================================================================
# boundary.tcl : worst slack through each boundary pin
# ============================================================================

# ----------------------------------------------------------------------------
# Worst slack
# ----------------------------------------------------------------------------
figure slack setup [format %.4f [worst_slack -max]]
figure slack hold [format %.4f [worst_slack -min]]

# ----------------------------------------------------------------------------
# Boundary pins
# ----------------------------------------------------------------------------
# Flat, the pins of a block instance belong to the hierarchy and the paths
# pass through them. Through the views they are the pins of the views' cells,
# where the inward paths end and the outward ones begin. Clock pins are left
# out, because a path launched inside a view starts at them. The instance
# "." stands for the design's own ports.
set boundary {inward {} outward {}}
foreach instance $::env(BOUNDARY_INSTANCES) {
    if {$instance eq "."} {
        set found [get_ports -quiet *]
    } else {
        set found [get_pins -quiet $instance/*]
    }
    if {[llength $found] == 0} {
        stop "no pin on the instance $instance"
    }
    foreach pin $found {
        if {[lindex [split [get_full_name $pin] /] end] in $::env(CLOCK_PINS)} {
            continue
        }
        switch [get_property $pin direction] {
            input {dict lappend boundary inward $pin}
            output {dict lappend boundary outward $pin}
        }
    }
}

# A wrapper's instance name is taken off, so that its pins carry the names
# of the level's own ports
set strip ""
if {[info exists ::env(BOUNDARY_STRIP)]} {
    set strip $::env(BOUNDARY_STRIP)
}

# ----------------------------------------------------------------------------
# Worst path through each pin
# ----------------------------------------------------------------------------
# One line for each pin and each side: the check of the worst path (setup,
# hold, recovery, removal and the like), its slack and its ends, or "none"
# where no timed path passes the pin. A path through the views ends at a
# setup or hold arc of the view, so the flat line names the check.
dict for {direction pins} $boundary {
    if {[llength $pins] == 0} {
        stop "no $direction pin on $::env(BOUNDARY_INSTANCES)"
    }
    foreach pin $pins {
        set name [get_full_name $pin]
        if {$strip ne "" && [string first $strip $name] == 0} {
            set name [string range $name [string length $strip] end]
        }
        foreach delay {max min} {
            set path [lindex [find_timing_paths -through $pin -path_delay $delay \
                -group_path_count 1 -sort_by_slack] 0]
            if {$path eq "" || [$path is_unconstrained]} {
                figure pin $direction $name $delay none
                continue
            }
            set role [string map {" " _} [$path check_role]]
            figure pin $direction $name $delay $role [format %.4f [get_property $path slack]] \
                [get_full_name [get_property $path startpoint]] \
                [get_full_name [get_property $path endpoint]]
        }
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
