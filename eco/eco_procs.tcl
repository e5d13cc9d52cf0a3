# ============================================================================
# eco_procs.tcl : cell and net helpers of the ECO stages
# ============================================================================

set block [ord::get_db_block]
set db [ord::get_db]
set step_times {}
set step_start [clock milliseconds]

proc end_step {name} {
    set now [clock milliseconds]
    lappend ::step_times $name [expr {($now - $::step_start) / 1000.0}]
    set ::step_start $now
    puts "eco: $name done"
}

proc master {name} {
    set found [$::db findMaster $name]
    if {$found eq "NULL"} {
        fail "no library holds $name"
    }
    return $found
}

proc is_filler {inst} {
    return [expr {[[$inst getMaster] getType] eq "CORE_SPACER"}]
}

# Master, orientation and place of every cell
proc cell_states {} {
    set states [dict create]
    foreach inst [$::block getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getOrient] {*}[$inst getLocation]]
    }
    return $states
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Nearest pin of a net to a point
proc net_distance {net point} {
    set best ""
    foreach iterm [$net getITerms] {
        set gap [distance [pin_centre $iterm] $point]
        if {$best eq "" || $gap < $best} {
            set best $gap
        }
    }
    return $best
}

proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        fail "[[$inst getMaster] getName] has no pin $pin"
    }
    $iterm connect $net
}

proc new_cell {master_name name x y} {
    set inst [odb::dbInst_create $::block [master $master_name] $name]
    if {$inst eq "NULL"} {
        fail "cannot create $name: the name is taken"
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}
