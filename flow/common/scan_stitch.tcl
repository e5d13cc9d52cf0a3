# ============================================================================
# scan_stitch.tcl : scan chains stitched in placement order
# ============================================================================

source $::env(FLOW_DIR)/common/open.tcl

open_stage

set block [ord::get_db_block]

proc is_cell {inst property} {
    set cell [get_lib_cells -quiet [[$inst getMaster] getName]]
    return [expr {$cell ne "" && [get_property $cell $property]}]
}

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_root {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] getName] eq $::scan_clock_gate} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[is_cell $inst is_buffer] || [is_cell $inst is_inverter]} {
            set net [[$inst getFirstInput] getNet]
        } else {
            return ""
        }
    }
    return ""
}

proc port_index {name} {
    regexp {\[(\d+)\]$} $name -> index
    return $index
}

# A scan input is free when nothing reads it, a scan output when only a
# constant drives it
proc free_ports {prefix} {
    set free {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {![string match "$prefix\\\[*\\\]" [$bterm getName]]} {
            continue
        }
        set net [$bterm getNet]
        if {$net eq "NULL"} {
            lappend free $bterm
        } elseif {[$bterm getIoType] eq "INPUT" && [llength [$net getITerms]] == 0} {
            lappend free $bterm
        } elseif {[$bterm getIoType] eq "OUTPUT" && [is_constant $net]} {
            lappend free $bterm
        }
    }
    return [lsort -command compare_ports $free]
}

proc compare_ports {a b} {
    return [expr {[port_index [$a getName]] - [port_index [$b getName]]}]
}

# Whether a net carries a constant from a tie cell, perhaps through buffers
proc is_constant {net} {
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set inst [$driver getInst]
        if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
            return 1
        }
        if {![is_cell $inst is_buffer]} {
            return 0
        }
        set net [[$inst getFirstInput] getNet]
    }
    return 0
}

proc is_synchronizer {inst} {
    foreach pattern $::synchronizer_stages {
        if {[string match $pattern [$inst getName]]} {
            return 1
        }
    }
    return 0
}

# ----------------------------------------------------------------------------
# Flops by clock domain
# ----------------------------------------------------------------------------
set domains [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $scan_flop} {
        continue
    }
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {$root eq ""} {
        fail "no clock port found behind [$inst getName]"
    }
    dict lappend domains $root $inst
}
set stream [open $::env(STAGE_OUT).domains.rpt w]
puts $stream [format "%-12s %7s %7s" clock flops chains]
dict for {root flops} $domains {
    set count [expr {[dict exists $scan_chains $root] ? [dict get $scan_chains $root] : 0}]
    puts $stream [format "%-12s %7d %7d" $root [llength $flops] $count]
}
close $stream

foreach root [dict keys $domains] {
    if {![dict exists $scan_chains $root]} {
        fail "[llength [dict get $domains $root]] flops in clock domain $root have no chain"
    }
}

set scan_inputs [free_ports scan_in]
set scan_outputs [free_ports scan_out]
set chain_count [tcl::mathop::+ {*}[dict values $scan_chains]]
if {[llength $scan_inputs] < $chain_count || [llength $scan_outputs] < $chain_count} {
    fail "$chain_count chains need free scan ports: [llength $scan_inputs] inputs and [llength $scan_outputs] outputs"
}

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------
# Each domain's flops are cut into horizontal bands of equal count, one band a
# chain, and each band is walked in columns from west to east, up one column
# and down the next.
set column_width [dbu $scan_column_width]
set chains {}
dict for {root count} $scan_chains {
    if {![dict exists $domains $root]} {
        continue
    }
    set by_height [lsort -integer -index 0 [lmap inst [dict get $domains $root] {
        list [lindex [$inst getLocation] 1] $inst
    }]]
    set total [llength $by_height]
    for {set band 0} {$band < $count} {incr band} {
        set keyed {}
        foreach entry [lrange $by_height [expr {$band * $total / $count}] [expr {($band + 1) * $total / $count - 1}]] {
            set inst [lindex $entry 1]
            lassign [$inst getLocation] x y
            set column [expr {$x / $column_width}]
            lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $inst]
        }
        set keyed [lsort -integer -index 1 $keyed]
        set keyed [lsort -integer -index 0 $keyed]
        set order [lmap entry $keyed {lindex $entry 2}]

        # A chain must not end on a synchronizer's first stage
        set end [expr {[llength $order] - 1}]
        if {[is_synchronizer [lindex $order $end]]} {
            for {set i [expr {$end - 1}]} {$i >= 0} {incr i -1} {
                if {![is_synchronizer [lindex $order $i]]} {
                    set last_flop [lindex $order $end]
                    set order [lreplace $order $end $end [lindex $order $i]]
                    set order [lreplace $order $i $i $last_flop]
                    break
                }
            }
        }
        if {[llength $order] > $chain_length_max} {
            fail "a chain of $root holds [llength $order] flops, over $chain_length_max"
        }
        lappend chains [list $root $order]
    }
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
set report [open $::env(STAGE_OUT).chains.rpt w]
puts $report [format "%-12s %-12s %-10s %7s  %s" input output clock flops "first and last flop"]
foreach chain $chains input [lrange $scan_inputs 0 [expr {$chain_count - 1}]] output [lrange $scan_outputs 0 [expr {$chain_count - 1}]] {
    lassign $chain root order

    set previous [$input getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block [$input getName]]
        $input connect $previous
    }
    foreach flop $order {
        set data [$flop findITerm SCD]
        $data disconnect
        $data connect $previous
        set previous [[$flop findITerm Q] getNet]
    }

    # The scan output leaves its constant
    if {[$output getNet] ne "NULL"} {
        $output disconnect
    }
    $output connect $previous

    puts $report [format "%-12s %-12s %-10s %7d  %s %s" [$input getName] [$output getName] $root \
        [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]]
}
close $report

# Tie cells and buffers that the scan outputs no longer read
set removed 1
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        set output [$inst getFirstOutput]
        if {$output eq "NULL"} {
            continue
        }
        set net [$output getNet]
        set master [[$inst getMaster] getName]
        if {!([string match sg13g2_tie* $master] || [is_cell $inst is_buffer])} {
            continue
        }
        if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} {
                odb::dbNet_destroy $net
            }
            set removed 1
        }
    }
}

check_constraints
save_stage
