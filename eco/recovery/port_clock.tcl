# ============================================================================
# port_clock.tcl : clock arrival at the partition's registers, one corner
# ============================================================================

set stream [open $::env(OUTPUT) w]

foreach path [concat $::env(LIBERTY_FILES) $::env(NETLIST) $::env(SPEF_FILE) $::env(SDC_FILE)] {
    if {![file readable $path]} {
        puts $stream "error cannot read $path"
        close $stream
        exit 1
    }
}

set_thread_count 1

foreach lib $::env(LIBERTY_FILES) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design beacon_group
read_spef $::env(SPEF_FILE)

# Port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# ============================================================================
# Port registers
# ============================================================================
# The first registers behind each input and the last before each output,
# through any logic. Clock, reset and test ports reach every register and
# are left out.
set registers [dict create]
foreach instance [all_registers -cells] {
    dict set registers [get_full_name $instance] 1
}

proc register_of {pin} {
    set name [get_full_name [get_property $pin instance]]
    if {[dict exists $::registers $name]} {
        return $name
    }
    return ""
}

set ports {}
foreach port [all_inputs] {
    set port_name [get_full_name $port]
    if {$port_name in {clk_core rst_core_n scan_en test_mode}} {
        continue
    }
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
        set name [register_of $pin]
        if {$name ne ""} {
            lappend ports [list $port_name input $name]
        }
    }
}
foreach port [all_outputs] {
    foreach pin [get_fanin -to $port -startpoints_only -flat] {
        if {[get_property $pin is_port]} {
            continue
        }
        set name [register_of $pin]
        if {$name ne ""} {
            lappend ports [list [get_full_name $port] output $name]
        }
    }
}

# ============================================================================
# Arrivals
# ============================================================================
foreach entry [lsort -unique $ports] {
    puts $stream "port [join $entry { }]"
}
foreach pin [all_registers -clock_pins] {
    set instance [get_property $pin instance]
    set kind [expr {[get_property $instance is_memory] ? "macro" : "register"}]
    puts $stream [format "%s %s %.4f %.4f %.4f %.4f" $kind [get_full_name $instance] \
        [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] \
        [get_property $pin arrival_min_fall] [get_property $pin arrival_max_fall]]
}
puts $stream end
close $stream
