# ============================================================================
# spares.tcl : spare cells sown into a placed level
# ============================================================================

# Every cell already placed is held, and start_cells gives their states.

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# About 1% of the level's cells, spread evenly over the rows of every logic
# region, the kinds taken in turn along a serpentine over the grid. At the
# top, the partition column and its channels hold none.
set spare_share 0.01
set spare_masters {
    sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_and2_1 sg13g2_or2_1 sg13g2_xor2_1 sg13g2_mux2_1
    sg13g2_inv_1 sg13g2_inv_4 sg13g2_buf_1 sg13g2_buf_4 sg13g2_sdfrbp_1
}
set spare_flop sg13g2_sdfrbp_1
set tie_low  sg13g2_tielo
set tie_high sg13g2_tiehi
set flop_high_pins {RESET_B}
set flop_clock_pin CLK
set leaf_fanout_max 8

set logic_cells 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE"} {
        incr logic_cells
    }
}
set per_kind [expr {max(1, round($spare_share * $logic_cells / [llength $spare_masters]))}]
set spare_count [expr {$per_kind * [llength $spare_masters]}]

set column_x0 ""
set column_x1 ""
if {[info exists partition_cell]} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $partition_cell} {
            set box [$inst getBBox]
            set column_x0 [expr {$column_x0 eq "" ? [$box xMin] : min($column_x0, [$box xMin])}]
            set column_x1 [expr {$column_x1 eq "" ? [$box xMax] : max($column_x1, [$box xMax])}]
        }
    }
}

proc in_region {x} {
    return [expr {$::column_x0 eq "" || $x < $::column_x0 || $x > $::column_x1}]
}

set row_spans [dict create]
set row_height ""
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_height [$box dy]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
    for {set x [$box xMin]} {$x < [$box xMax]} {incr x [dbu 10.0]} {
        if {[in_region $x]} {
            set row_area [expr {$row_area + double(min([dbu 10.0], [$box xMax] - $x)) * [$box dy]}]
        }
    }
}
set blockages {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        lappend blockages [$inst getBBox]
    }
}

# Grid points that a row holds, away from macros and blocks
proc grid_points {pitch} {
    set core [$::block getCoreArea]
    set points {}
    set line 0
    for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {set y [expr {$y + $pitch}]} {
        set row_points {}
        for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {set x [expr {$x + $pitch}]} {
            set x [expr {round($x)}]
            set y [expr {round($y)}]
            if {![in_region $x]} {
                continue
            }
            set in_row 0
            set row_y [expr {[$core yMin] + ($y - [$core yMin]) / $::row_height * $::row_height}]
            if {[dict exists $::row_spans $row_y]} {
                foreach span [dict get $::row_spans $row_y] {
                    lassign $span x0 x1
                    if {$x >= $x0 && $x < $x1} {
                        set in_row 1
                    }
                }
            }
            foreach box $::blockages {
                if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                    set in_row 0
                }
            }
            if {$in_row} {
                lappend row_points [list $x $y]
            }
        }
        if {$line % 2} {
            set row_points [lreverse $row_points]
        }
        lappend points {*}$row_points
        incr line
    }
    return $points
}

set pitch [expr {sqrt($row_area / $spare_count)}]
set points [grid_points $pitch]
while {[llength $points] < $spare_count} {
    set pitch [expr {$pitch * 0.98}]
    set points [grid_points $pitch]
}
set chosen {}
for {set index 0} {$index < $spare_count} {incr index} {
    lappend chosen [lindex $points [expr {$index * [llength $points] / $spare_count}]]
}

set spares {}
set ties {}
set kind_counts [dict create]
set index 0
foreach point $chosen {
    set master_name [lindex $spare_masters [expr {$index % [llength $spare_masters]}]]
    set kind [string map {sg13g2_ ""} $master_name]
    set number [expr {[dict exists $kind_counts $kind] ? [dict get $kind_counts $kind] : 0}]
    dict set kind_counts $kind [expr {$number + 1}]
    set name spare_${kind}_$number
    set spare [new_cell $master_name $name {*}$point]

    set low_net ""
    set high_net ""
    foreach mterm [[$spare getMaster] getMTerms] {
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        set pin [$mterm getName]
        if {$master_name eq $spare_flop && $pin eq $flop_clock_pin} {
            continue
        }
        if {$master_name eq $spare_flop && $pin in $flop_high_pins} {
            if {$high_net eq ""} {
                set high_net [odb::dbNet_create $block ${name}_high]
                set tie [new_cell $tie_high ${name}_tiehi {*}$point]
                lappend ties $tie
                connect $tie L_HI $high_net
            }
            connect $spare $pin $high_net
        } else {
            if {$low_net eq ""} {
                set low_net [odb::dbNet_create $block ${name}_low]
                set tie [new_cell $tie_low ${name}_tielo {*}$point]
                lappend ties $tie
                connect $tie L_LO $low_net
            }
            connect $spare $pin $low_net
        }
    }
    lappend spares $spare
    incr index
}
end_step "spare cells"

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------
# Every cell of the released layout is locked, so the legalizer moves only
# the new cells, each to the nearest free sites
set held {}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}

set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name] && [dict get $start_cells $name] ne
            [list [[$inst getMaster] getName] [$inst getOrient] {*}[$inst getLocation]]} {
        lappend moved $name
    }
}
if {[llength $moved] > 0} {
    fail "legalizing the new cells moved [llength $moved] cells of the released layout: [lrange $moved 0 9]"
}
end_step "placement"

# ----------------------------------------------------------------------------
# Clocks of the spare flops
# ----------------------------------------------------------------------------
# Each spare flop hangs on the nearest leaf net of the clock tree that has a
# free load, so that sign-off finds it clocked in every mode
proc is_flop {inst} {
    foreach pattern [concat $::scan_flop_patterns $::plain_flop_patterns] {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# A leaf net drives flop clock pins and nothing else
set leaf_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set flops 0
    set others 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        if {[[$iterm getMTerm] getName] eq $flop_clock_pin && [is_flop [$iterm getInst]]} {
            incr flops
        } else {
            incr others
        }
    }
    if {$flops > 0 && $others == 0} {
        lappend leaf_nets $net
    }
}
if {[llength $leaf_nets] == 0} {
    fail "no leaf clock net found"
}

set flop_clocks [dict create]
foreach spare $spares {
    if {[[$spare getMaster] getName] ne $spare_flop} {
        continue
    }
    set clock_pin [$spare findITerm $flop_clock_pin]
    set place [pin_centre $clock_pin]
    set leaf ""
    set best ""
    foreach net $leaf_nets {
        if {[llength [$net getITerms]] - 1 >= $leaf_fanout_max} {
            continue
        }
        set gap [net_distance $net $place]
        if {$best eq "" || $gap < $best} {
            set best $gap
            set leaf $net
        }
    }
    if {$leaf eq ""} {
        fail "no leaf clock net has a free load for [$spare getName]"
    }
    $clock_pin connect $leaf
    dict set flop_clocks [$spare getName] [list [$leaf getName] [micron $best]]
}

# Kept from repair and removal once they are joined
foreach inst [concat $spares $ties] {
    $inst setDoNotTouch 1
}
end_step "spare flop clocks"
