# ============================================================================
# flat_clock.tcl : clock arrival at every sink of both levels
# ============================================================================

source [file join [file dirname [info script]] flat_link.tcl]

# Registers and macro clock pins, each with the early and late arrival of the
# rising edge from the clock port
set clock $::env(CLOCK_NAME)
set sinks [all_registers -clock $clock -clock_pins]
if {[llength $sinks] == 0} {
    stop "no register is clocked by $clock"
}

foreach pin $sinks {
    set name [get_full_name $pin]
    set instance [get_property $pin instance]
    set kind [expr {[get_property $instance is_memory] ? "macro" : "register"}]
    set level top
    foreach partition $::env(PARTITION_INSTANCES) {
        if {[string first $partition/ $name] == 0} {
            set level $partition
        }
    }
    figure sink $level $kind [get_property $pin arrival_min_rise] \
        [get_property $pin arrival_max_rise] $name
}

report_clock_latency -clock $clock -digits 3 > $::env(PATH_REPORT)

figure end
close $figures
