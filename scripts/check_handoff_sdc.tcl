# ============================================================================
# check_handoff_sdc.tcl : hand-off SDC against the hand-off netlist
# ============================================================================

set failed 0
set name $::env(CHECK_NAME)

proc item {passed label text} {
    if {!$passed} {
        incr ::failed
    }
    puts [format "%s %-22s  %s" [expr {$passed ? "PASS" : "FAIL"}] $label $text]
}

proc finish {} {
    if {$::failed > 0} {
        puts "$::name: FAIL, $::failed items failed"
        exit 1
    }
    puts "$::name: PASS"
    exit 0
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
set inputs [concat $::env(LIBERTY_FILES) [list $::env(NETLIST) $::env(SDC_FILE)]]
set missing {}
foreach path $inputs {
    if {![file isfile $path]} {
        lappend missing $path
    }
}
if {[llength $missing] > 0} {
    item 0 inputs "missing: [join $missing {, }]"
    finish
}

set_thread_count 1

if {[catch {
    foreach lib $::env(LIBERTY_FILES) {
        read_liberty $lib
    }
    read_verilog $::env(NETLIST)
    link_design $::env(DESIGN)
} message]} {
    item 0 inputs "the netlist does not link: $message"
    finish
}

# ----------------------------------------------------------------------------
# Objects named by the constraints
# ----------------------------------------------------------------------------
# The timer warns of each name that matches nothing and goes on, so the
# warnings are read back from the log of the session
set log $::env(REPORT).sdc.log
log_begin $log
set read_error [catch {read_sdc $::env(SDC_FILE)} message]
log_end

set stream [open $log]
set lines [split [read $stream] \n]
close $stream

set unmatched {}
set warnings {}
foreach line $lines {
    if {[string match "*not found*" $line]} {
        lappend unmatched [string trim $line]
    } elseif {[regexp -nocase {warning|error} $line]} {
        lappend warnings [string trim $line]
    }
}
item [expr {[llength $unmatched] == 0}] unmatched \
    "[llength $unmatched] names match nothing[expr {[llength $unmatched] ? ": [join [lrange $unmatched 0 4] {; }]" : ""}]"
item [expr {[llength $warnings] == 0}] warnings \
    "[llength $warnings] other warnings[expr {[llength $warnings] ? ": [join [lrange $warnings 0 4] {; }]" : ""}]"
if {$read_error} {
    item 0 read "the constraints stop: $message"
    finish
}

# ----------------------------------------------------------------------------
# Endpoints and registers
# ----------------------------------------------------------------------------
# An endpoint that only a path delay bounds, such as a reset port into a
# synchronizer, is listed but has a timed path. The timer also lists input
# ports that reach no pin (the top's unread APB bits), which have no path to
# time. Every other listed endpoint, and every register pin without a clock,
# is a gap.
set report $::env(REPORT).check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock > $report
set stream [open $report]
set lines [split [read $stream] \n]
close $stream

set gaps {}
set bounded 0
set unread 0
set unparsed {}
set listing ""
foreach line $lines {
    if {[regexp {^Warning: There (?:is|are) \d+ unconstrained endpoints?\.$} $line]} {
        set listing endpoints
    } elseif {[regexp {^Warning: There (?:is|are) \d+ .*\.$} $line]} {
        set listing other
        lappend gaps [string trim $line]
    } elseif {[regexp {^\s+(\S+)$} $line -> object] && $listing ne ""} {
        if {$listing eq "other"} {
            continue
        }
        set pin [get_pins -quiet $object]
        if {$pin eq ""} {
            set pin [get_ports -quiet $object]
            if {$pin ne "" && [get_property $pin direction] eq "input"
                    && [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]]] == 0} {
                incr unread
                continue
            }
        }
        if {$pin ne "" && [llength [find_timing_paths -to $pin -path_delay max]] > 0} {
            incr bounded
        } else {
            lappend gaps "unconstrained endpoint $object"
        }
    } elseif {[string trim $line] ne ""} {
        lappend unparsed [string trim $line]
    }
}
item [expr {[llength $unparsed] == 0}] report \
    "[llength $unparsed] unparsed lines in $report[expr {[llength $unparsed] ? ": [lindex $unparsed 0]" : ""}]"
item [expr {[llength $gaps] == 0}] unconstrained \
    "[llength $gaps] gaps, $bounded endpoints bounded by a path delay alone, $unread unread inputs[expr {[llength $gaps] ? ": [join [lrange $gaps 0 4] {; }]" : ""}]"

finish
