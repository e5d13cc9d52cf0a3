# ============================================================================
# timing_views.tcl : a level timed through its blocks' timing views
# ============================================================================

# Figures as in the flat sessions, one item a line, closed by "end"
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

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
set inputs [list sdc $::env(SDC_FILE)]
if {$::env(TOP_NETLIST) ne ""} {
    lappend inputs top_netlist $::env(TOP_NETLIST) top_spef $::env(TOP_SPEF)
}
foreach lib $::env(LIBERTY_FILES) {
    lappend inputs liberty $lib
}

set missing 0
foreach {kind path} $inputs {
    if {[file isfile $path]} {
        figure input $kind $path
    } else {
        figure missing $kind $path
        incr missing
    }
}
if {$missing > 0} {
    stop "$missing inputs are missing"
}

set_thread_count 1

# ----------------------------------------------------------------------------
# Netlist and parasitics
# ----------------------------------------------------------------------------
# The views stand among the libraries
foreach lib $::env(LIBERTY_FILES) {
    read_liberty $lib
}

# Without a netlist, the level's own view is placed alone in a wrapper with
# the same ports, written here from the view. Its nets have no parasitics.
if {$::env(TOP_NETLIST) eq ""} {
    set cell $::env(WRAPPER_CELL)
    set lib_pins [get_lib_pins -quiet */$cell/*]
    if {[llength $lib_pins] == 0} {
        stop "no timing view of $cell among the libraries"
    }
    set ports {}
    foreach lib_pin $lib_pins {
        set name [get_name $lib_pin]
        set direction [get_property $lib_pin direction]
        if {$direction ni {input output}} {
            continue
        }
        if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
            if {[dict exists $ports $bus]} {
                lassign [dict get $ports $bus] direction low high
                set low [expr {min($low, $bit)}]
                set high [expr {max($high, $bit)}]
            } else {
                set low $bit
                set high $bit
            }
            dict set ports $bus [list $direction $low $high]
        } else {
            dict set ports $name [list $direction {} {}]
        }
    }

    set wrapper $::env(TOP_DESIGN)
    set lines [list "module $wrapper ([join [dict keys $ports] {, }]);"]
    set connections {}
    dict for {name shape} $ports {
        lassign $shape direction low high
        if {$low eq ""} {
            lappend lines "  $direction $name;"
        } else {
            lappend lines "  $direction \[$high:$low\] $name;"
        }
        lappend connections "    .${name}(${name})"
    }
    lappend lines "  $cell $::env(WRAPPER_INSTANCE) (" [join $connections ",\n"] "  );" endmodule
    set netlist [file rootname $::env(FIGURES)].v
    set stream [open $netlist w]
    puts $stream [join $lines \n]
    close $stream

    read_verilog $netlist
    link_design $wrapper
} else {
    read_verilog $::env(TOP_NETLIST)
    link_design $::env(TOP_DESIGN)
    read_spef $::env(TOP_SPEF)
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Port budgets count from the mean clock arrival once the tree is built, as
# in the flat session
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

source [file join [file dirname [info script]] boundary.tcl]
