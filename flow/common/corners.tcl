# ============================================================================
# corners.tcl : timing corners of the stages after placement
# ============================================================================

# Liberty of each corner, for the standard cells and the memories. The kit
# has no memory view at -40 C, so the fast corner takes the -55 C one.
set corner_cells {
    slow     sg13g2_stdcell_slow_1p08V_125C
    typical  sg13g2_stdcell_typ_1p20V_25C
    fast     sg13g2_stdcell_fast_1p32V_m40C
}
set corner_macros {
    slow     slow_1p08V_125C
    typical  typ_1p20V_25C
    fast     fast_1p32V_m55C
}

proc corner_libs {corner} {
    set files [list $::env(KIT_DIR)/sg13g2_stdcell/lib/[dict get $::corner_cells $corner].lib]
    foreach master $::macro_masters {
        lappend files $::env(KIT_DIR)/sg13g2_sram/lib/${master}_[dict get $::corner_macros $corner].lib
    }
    return $files
}

# One session corner for each name. A single corner is read plainly, so that
# the views of a block carry exactly that corner's figures.
proc read_corners {corners} {
    if {[llength $corners] == 1} {
        foreach lib [corner_libs $corners] {
            read_liberty $lib
        }
        return
    }
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [corner_libs $corner] {
            read_liberty -corner $corner $lib
        }
    }
}

proc open_corners {corners} {
    read_corners $corners
    read_db $::env(STAGE_IN)
    read_constraints
}

# Constraints once the tree is built: port budgets then count from the mean
# clock arrival, which the estimated or extracted wires must already give.
proc read_built_constraints {} {
    set ::clock_tree_built 1
    read_constraints
    set_propagated_clock [all_clocks]
}

# Worst slack, total negative slack and hold slack of each corner, in ns
proc corner_figures {corners stream} {
    puts $stream [format "%-10s %12s %12s %12s" corner "setup WNS" "setup TNS" "hold WNS"]
    foreach corner $corners {
        set setup [worst_slack -max -corner $corner]
        set hold [worst_slack -min -corner $corner]
        set tns [total_negative_slack -max -corner $corner]
        puts $stream [format "%-10s %12.3f %12.3f %12.3f" $corner $setup $tns $hold]
    }
}

# Hold margins are set as the uncertainty of single clock pins, which takes
# the place of the clock's own, so each adds to the constraints' figure
set hold_uncertainty 0.05

# The memories' address and mask hold times reach 1.05 ns at the slow corner
# and their views are the least trusted part of the path, so their inputs
# are repaired to 0.1 ns beyond the hold uncertainty of the constraints.
# Repair also holds the data inputs to a 0.2 ns margin, which the
# constraints read as input_hold_margin. Their budget counts from the mean
# clock arrival, the tree reaches the west edge about 0.2 ns after it, and
# that gap grew by 0.15 ns from estimated to extracted wires. A level with
# margins of its own adds them to this procedure.
proc set_hold_margins {} {
    set macro_hold_margin 0.10
    set ::input_hold_margin 0.20
    read_built_constraints

    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in $::macro_masters} {
            lappend pins [$inst getName]/A_CLK
        }
    }
    if {[llength $pins] > 0} {
        set_clock_uncertainty -hold [expr {$::hold_uncertainty + $macro_hold_margin}] [get_pins $pins]
    }
}

# Cell count and area without the memories, fill and antenna diodes
proc cell_figures {stream} {
    set cells 0
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_ANTENNACELL}} {
            continue
        }
        incr cells
        set area [expr {$area + [micron [$master getWidth]] * [micron [$master getHeight]]}]
    }
    set core [[ord::get_db_block] getCoreArea]
    set core_area [expr {[micron [$core dx]] * [micron [$core dy]]}]
    set macro_area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + [micron [$master getWidth]] * [micron [$master getHeight]]}]
        }
    }
    puts $stream [format "%-24s %12d" "placed cells" $cells]
    puts $stream [format "%-24s %12.1f um2" "cell area" $area]
    puts $stream [format "%-24s %12.2f %%" "utilization" [expr {100.0 * ($area + $macro_area) / $core_area}]]
}

# Design-rule repair with the scan enable free. The case analysis of either
# mode holds scan_en constant, which hides its tree from repair, while
# sign-off still holds that tree to the slew limit. The slew margin covers
# the step from estimated wires to sign-off's extraction, which took a
# 1.1 mm scan enable net round the middle macro from 0.64 to 0.79 ns.
proc repair_design_rules {} {
    set slew_margin 30
    unset_case_analysis [get_ports scan_en]
    repair_design -slew_margin $slew_margin
    read_built_constraints
    set_hold_margins
}
