# ============================================================================
# timing_views.tcl : top timed through the partition's timing views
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
set inputs [list top_netlist $::env(TOP_NETLIST) top_spef $::env(TOP_SPEF) sdc $::env(SDC_FILE)]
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
# Netlist, parasitics and constraints
# ----------------------------------------------------------------------------
# The partition's timing view stands among the libraries
foreach lib $::env(LIBERTY_FILES) {
    read_liberty $lib
}
read_verilog $::env(TOP_NETLIST)
link_design $::env(TOP_DESIGN)
read_spef $::env(TOP_SPEF)

read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

source [file join [file dirname [info script]] boundary.tcl]
