# ============================================================================
# flat_link.tcl : both levels linked flat with their parasitics
# ============================================================================

# Every line of the figures file is one item. A file without the closing
# "end" line comes from a session that stopped early.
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
set inputs [list \
    partition_netlist $::env(PARTITION_NETLIST) \
    partition_spef    $::env(PARTITION_SPEF) \
    top_netlist       $::env(TOP_NETLIST) \
    top_spef          $::env(TOP_SPEF) \
    sdc               $::env(SDC_FILE)]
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
# Netlists and parasitics
# ----------------------------------------------------------------------------
foreach lib $::env(LIBERTY_FILES) {
    read_liberty $lib
}
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design $::env(TOP_DESIGN)

# The top is read first. Read after the partitions, a net that the top's
# file lacks loses the partition's part too, and then counts as annotated.
read_spef $::env(TOP_SPEF)

# The partition is one layout placed several times, so each instance takes
# the same parasitics
foreach instance $::env(PARTITION_INSTANCES) {
    read_spef -path $instance $::env(PARTITION_SPEF)
}

# ----------------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------------
# A driver is listed by the timer whether or not its net reaches a load, as
# are the spare outputs of flops and macros. Only a net that reaches an input
# pin or an output port counts. The timer lists no port pins on a net inside
# a partition, but such a net carries the name of its port, which leads to
# the net outside.
proc has_load {driver} {
    set seen {}
    set nets [get_nets -quiet -of_objects $driver]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        set name [get_full_name $net]
        if {[dict exists $seen $name]} {
            continue
        }
        dict set seen $name 1
        if {[llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
            return 1
        }
        foreach pin [concat [get_pins -quiet -of_objects $net] [get_pins -quiet $name]] {
            if {[get_property $pin is_hierarchical]} {
                lappend nets {*}[get_nets -quiet -of_objects $pin] {*}[get_nets -quiet [get_full_name $pin]]
            } elseif {[get_property $pin direction] in {input bidirect}} {
                return 1
            }
        }
    }
    return 0
}

proc driver_object {name} {
    set object [get_pins -quiet $name]
    if {$object eq ""} {
        set object [get_ports -quiet $name]
    }
    return $object
}

with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set listing ""
set counts {unannotated 0 partial 0}
foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ unannotated drivers\.} $line]} {
        set listing unannotated
    } elseif {[regexp {^Found \d+ partially unannotated drivers\.} $line]} {
        set listing partial
    } elseif {[regexp {^\s+(\S+)$} $line -> name] && $listing ne ""} {
        set driver [driver_object $name]
        if {$driver eq ""} {
            stop "annotation report names $name, which is no pin or port"
        }
        if {[has_load $driver]} {
            dict incr counts $listing
            figure $listing [get_full_name $driver]
        }
    } elseif {[string trim $line] ne ""} {
        stop "unparsed line in the annotation report: $line"
    }
}
figure annotation unannotated [dict get $counts unannotated]
figure annotation partial [dict get $counts partial]

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Port budgets count from the mean clock arrival once the tree is built
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
