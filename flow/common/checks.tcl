# ============================================================================
# checks.tcl : legality checks that stop a stage
# ============================================================================

# Placed, inside the core, on the manufacturing grid, overlapping nothing
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        if {![$inst isPlaced]} {
            fail "macro $name is not placed"
        }
        set box [$inst getBBox]
        set x0 [$box xMin]
        set y0 [$box yMin]
        set x1 [$box xMax]
        set y1 [$box yMax]
        if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
            fail "macro $name lies outside the core"
        }
        if {$x0 % $grid != 0 || $y0 % $grid != 0} {
            fail "macro $name is off the manufacturing grid"
        }
        foreach other $boxes {
            lassign $other other_name a0 b0 a1 b1
            if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
                fail "macro $name overlaps $other_name"
            }
        }
        lappend boxes [list $name $x0 $y0 $x1 $y1]
    }
    puts "macros: [llength $boxes] placed legally"
}

# Every supply pin on a net, and each supply net one connected grid
proc check_supply {args} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
                fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
            }
        }
    }
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net {*}$args} message]} {
            fail "supply net $net: $message"
        }
    }
}

# Legal cell placement, every instance placed
proc check_cells {} {
    set report $::env(STAGE_OUT).check_placement.rpt
    if {[catch {check_placement -verbose -report_file_name $report} message]} {
        fail "illegal placement: $message"
    }
    set unplaced 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![$inst isPlaced]} {
            incr unplaced
        }
    }
    if {$unplaced > 0} {
        fail "$unplaced instances are not placed"
    }
}

# Router markers in a report of the router, one a violation
proc router_violations {report} {
    if {![file exists $report]} {
        fail "the router wrote no report of its violations"
    }
    set stream [open $report]
    set count [regexp -all -line {^\s*violation type:} [read $stream]]
    close $stream
    return $count
}

# Port behind a net, through the buffers and inverter pairs that synthesis or
# repair put on it
proc driving_port {net} {
    set inversions 0
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [expr {$inversions % 2 ? "" : [$bterm getName]}]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set cell [get_lib_cells -quiet [[[$driver getInst] getMaster] getName]]
        if {$cell eq ""} {
            return ""
        }
        if {[get_property $cell is_inverter]} {
            incr inversions
        } elseif {![get_property $cell is_buffer]} {
            return ""
        }
        set net [[[$driver getInst] getFirstInput] getNet]
    }
    return ""
}
