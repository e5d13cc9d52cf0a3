# ============================================================================
# power.tcl : power of a routed level for one corner and mode
# ============================================================================

# ----------------------------------------------------------------------------
# Link
# ----------------------------------------------------------------------------
# The top is linked flat with its partitions as the flat timing links it. A
# partition alone, or a level in the static timer, whose annotation report
# the flat link does not read, is linked here. Each parasitics file goes with
# an instance path, "." for the top.
if {[info commands set_thread_count] eq ""} {
    proc set_thread_count {count} {}
}

if {[info exists ::env(PARTITION_INSTANCES)] && $::env(PARTITION_INSTANCES) ne ""} {
    source [file join [file dirname [info script]] flat_link.tcl]
} else {
    set figures [open $::env(FIGURES) w]

    proc figure {args} {
        puts $::figures [join $args " "]
    }

    proc stop {reason} {
        figure error $reason
        close $::figures
        puts "ERROR: $reason"
        exit 1
    }

    set missing 0
    foreach path [concat $::env(LIBERTY_FILES) $::env(NETLISTS) [dict values $::env(SPEF_FILES)] \
                      $::env(SDC_FILE)] {
        if {[file isfile $path]} {
            figure input $path
        } else {
            figure missing $path
            incr missing
        }
    }
    if {$missing > 0} {
        stop "$missing inputs are missing"
    }

    set_thread_count 1
    foreach lib $::env(LIBERTY_FILES) {
        read_liberty $lib
    }
    foreach netlist $::env(NETLISTS) {
        read_verilog $netlist
    }
    link_design $::env(TOP_DESIGN)
    foreach {instance spef} $::env(SPEF_FILES) {
        if {$instance eq "."} {
            read_spef $spef
        } else {
            read_spef -path $instance $spef
        }
    }

    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]

    # Port environment of a partition alone, as its sign-off sets it
    if {[info exists ::env(PORT_DRIVER)] && $::env(PORT_DRIVER) ne ""} {
        set_driving_cell -lib_cell $::env(PORT_DRIVER) [all_inputs]
        set_load -pin_load $::env(PORT_LOAD) [all_outputs]
    }
}

foreach clock [all_clocks] {
    figure clock [get_name $clock] [get_property $clock period]
}

# ----------------------------------------------------------------------------
# Leaf pins
# ----------------------------------------------------------------------------
set leaf_cells {}
foreach cell [get_cells -hierarchical *] {
    if {![get_property $cell is_hierarchical]} {
        lappend leaf_cells $cell
    }
}
set leaf_pins {}
foreach pin [get_pins -of_objects $leaf_cells] {
    if {[get_property $pin direction] in {input output bidirect}} {
        lappend leaf_pins $pin
    }
}
if {[llength $leaf_pins] == 0} {
    stop "the design has no leaf pins"
}

# ----------------------------------------------------------------------------
# Activity scale
# ----------------------------------------------------------------------------
# Activity recorded at other clock periods than the mode's keeps its toggles
# per cycle. Each pin is scaled by its clock domain, and by the largest ratio
# where several clocks reach it. A pin that no clock reaches takes the ratio
# of SCALE_DEFAULT_CLOCK.
set recorded_periods {}
if {[info exists ::env(RECORDED_PERIODS)]} {
    set recorded_periods $::env(RECORDED_PERIODS)
}
set ratios {}
foreach {name period} $recorded_periods {
    set clock [get_clocks -quiet $name]
    if {$clock eq ""} {
        stop "activity was recorded on clock $name, which the mode does not define"
    }
    dict set ratios $name [expr {$period / [get_property $clock period]}]
    figure ratio $name [format %.6f [dict get $ratios $name]]
}

proc scale_of {object} {
    if {[dict size $::ratios] == 0} {
        return 1.0
    }
    # The static timer keeps no clock domains on ports
    if {[catch {get_property $object clock_domains} clocks]} {
        set clocks {}
    }
    set scale 0.0
    foreach clock $clocks {
        set name [get_name $clock]
        if {[dict exists $::ratios $name]} {
            set scale [expr {max($scale, [dict get $::ratios $name])}]
        }
    }
    if {$scale == 0.0} {
        set scale [dict get $::ratios $::env(SCALE_DEFAULT_CLOCK)]
    }
    return $scale
}

# ----------------------------------------------------------------------------
# Objects by name
# ----------------------------------------------------------------------------
# A bit of a bus port is found by its plain name, but a bracket inside an
# escaped instance or net name must be escaped, and the two timers differ on
# which needs which
proc find_object {kind name} {
    set object [get_$kind -quiet [string map {[ \\[ ] \\]} $name]]
    if {$object eq "" && [string first {[} $name] >= 0} {
        set object [get_$kind -quiet $name]
    }
    return $object
}

# ----------------------------------------------------------------------------
# Activity from pin tables
# ----------------------------------------------------------------------------
# Each line of a table sets one pin (INSTANCE.PIN) or port to its toggles per
# second and duty. Library time is in ns. The table ends with a loop that
# applies it by name in the recording session, which is not run here. Names of a partition's ports under
# a partition instance, and pins of the partitions in the top's table, are
# boundary pins of the flat netlist, which carry no power of their own.
proc set_table_activity {scope path} {
    set input [open $path r]
    set lines 0
    set counts {pin 0 port 0 boundary 0}
    while {[gets $input line] >= 0} {
        incr lines
        if {[string trim $line] eq ""} {
            continue
        }
        if {[string match "foreach *" $line]} {
            break
        }
        if {![regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> quoted rate duty]
                || ![string is double -strict $rate] || ![string is double -strict $duty]} {
            close $input
            stop "$path line $lines is not an activity entry: $line"
        }
        set name [subst -nocommands -novariables $quoted]
        set prefix [expr {$scope eq "." ? "" : "$scope/"}]

        set object [find_object pins $prefix$name]
        if {$object eq "" && [string first . $name] > 0} {
            set dot [string last . $name]
            set object [find_object pins \
                            "$prefix[string range $name 0 [expr {$dot - 1}]]/[string range $name [expr {$dot + 1}] end]"]
        }
        if {$object ne "" && [get_property $object is_hierarchical]} {
            dict incr counts boundary
            continue
        }
        if {$object eq "" && $scope eq "."} {
            set object [find_object ports $name]
            if {$object ne ""} {
                if {[get_property $object direction] eq "input"} {
                    set density [expr {$rate * 1e-9 * [scale_of $object]}]
                    set_power_activity -input_ports $object -density $density -duty $duty
                }
                dict incr counts port
                continue
            }
        }
        if {$object eq ""} {
            close $input
            stop "$path line $lines names $name, which is no pin or port under $scope"
        }
        set density [expr {$rate * 1e-9 * [scale_of $object]}]
        set_power_activity -pins $object -density $density -duty $duty
        dict incr counts pin
    }
    close $input
    if {[dict get $counts pin] == 0} {
        stop "$path sets no pin"
    }
    figure table $scope $path [dict get $counts pin] [dict get $counts port] [dict get $counts boundary]
}

set sources 0
if {[info exists ::env(ACTIVITY_TABLES)]} {
    foreach {scope path} $::env(ACTIVITY_TABLES) {
        if {![file isfile $path]} {
            stop "activity table $path is missing"
        }
        set_table_activity $scope $path
        incr sources
    }
}

# ----------------------------------------------------------------------------
# Activity from a simulation
# ----------------------------------------------------------------------------
# The simulation gives nets, not the cells' pins, so every leaf pin on a net
# takes the net's toggles per second and duty
proc set_net_activity {path} {
    set input [open $path r]
    set lines 0
    set counts {net 0 pin 0 port 0 unmatched 0}
    while {[gets $input line] >= 0} {
        incr lines
        if {[llength $line] != 3
                || ![string is double -strict [lindex $line 1]]
                || ![string is double -strict [lindex $line 2]]} {
            close $input
            stop "$path line $lines is not a net entry: $line"
        }
        lassign $line name rate duty
        set density [expr {$rate * 1e-9}]
        dict set ::net_activity [string map {\\ {}} $name] [list $density $duty]

        set port [find_object ports $name]
        if {$port ne "" && [get_property $port direction] eq "input"} {
            set_power_activity -input_ports $port -density $density -duty $duty
            dict incr counts port
        }
        set net [find_object nets $name]
        if {$net eq ""} {
            if {$port eq ""} {
                dict incr counts unmatched
            }
            continue
        }
        dict incr counts net
        foreach pin [get_pins -quiet -of_objects $net] {
            if {![get_property $pin is_hierarchical]} {
                set_power_activity -pins $pin -density $density -duty $duty
                dict incr counts pin
            }
        }
    }
    close $input
    if {[dict get $counts pin] == 0} {
        stop "$path sets no pin"
    }

    # An inverted output left without a net (Q_N of a flop) would take the
    # timer's own propagation, which counts more toggles than the simulation
    # saw. With NET_COMPLEMENTS set it takes its partner's rate and the
    # complement of its duty.
    set complements 0
    if {[info exists ::env(NET_COMPLEMENTS)] && $::env(NET_COMPLEMENTS) ne ""} {
        foreach pin $::leaf_pins {
            set pin_name [get_property $pin lib_pin_name]
            if {[get_property $pin direction] ne "output" || ![string match *_N $pin_name]
                    || [get_nets -quiet -of_objects $pin] ni {"" NULL}} {
                continue
            }
            set cell [get_cells -of_objects $pin]
            set partner [get_pins -quiet -of_objects $cell -filter "lib_pin_name == [string range $pin_name 0 end-2]"]
            set net [expr {$partner eq "" ? "" : [get_nets -quiet -of_objects $partner]}]
            if {$net in {"" NULL} || ![dict exists $::net_activity [string map {\\ {}} [get_full_name $net]]]} {
                continue
            }
            lassign [dict get $::net_activity [string map {\\ {}} [get_full_name $net]]] density duty
            set_power_activity -pins $pin -density $density -duty [expr {1.0 - $duty}]
            incr complements
        }
    }
    figure nets $path $lines [dict get $counts net] [dict get $counts pin] [dict get $counts port] \
        [dict get $counts unmatched] $complements
}

set ::net_activity {}
if {[info exists ::env(NET_TABLE)] && $::env(NET_TABLE) ne ""} {
    if {![file isfile $::env(NET_TABLE)]} {
        stop "net table $::env(NET_TABLE) is missing"
    }
    set_net_activity $::env(NET_TABLE)
    incr sources
}
if {$sources == 0} {
    stop "no activity source is given"
}

# ----------------------------------------------------------------------------
# Pins with activity
# ----------------------------------------------------------------------------
# Pins that a table or the simulation named count, and so do pins held
# constant by the mode
set origins {}
foreach pin $leaf_pins {
    dict incr origins [lindex [get_property $pin activity] 2]
}
dict for {origin count} $origins {
    figure origin $origin $count
}
figure pins [llength $leaf_pins]

# Flops whose outputs never toggle, memories apart. Spare flops (spare_*)
# join no chain and hold their tied data, so they are left out.
set idle 0
set registers {}
foreach register [all_registers -cells] {
    if {![get_property [get_lib_cells -of_objects $register] is_memory]
            && ![string match spare_* [lindex [split [get_full_name $register] /] end]]} {
        lappend registers $register
    }
}
foreach register $registers {
    set toggles 0.0
    foreach pin [get_pins -of_objects $register -filter "direction == output"] {
        set toggles [expr {$toggles + [lindex [get_property $pin activity] 0]}]
    }
    if {$toggles == 0.0} {
        incr idle
    }
}
figure registers [llength $registers] $idle

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
report_power > $::env(POWER_REPORT)
report_power -format json -digits 6 > $::env(POWER_JSON)
report_power -instances $leaf_cells -format json -digits 6 > $::env(INSTANCE_JSON)
figure cells [llength $leaf_cells]

figure end
close $figures
