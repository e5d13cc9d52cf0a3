# ============================================================================
# current_density.tcl : static solve of the supply nets with currents
# ============================================================================

set figures [open $::env(FIGURES) w]

proc stop {message} {
    puts $::figures "error $message"
    close $::figures
    exit 1
}

foreach name {TECH_LEF LEF_FILES DEF_FILE POWER_FILE LIBERTY_FILES SDC_FILE SPEF_FILE} {
    if {![info exists ::env($name)]} {
        continue
    }
    foreach path $::env($name) {
        if {![file isfile $path]} {
            puts $figures "missing $path"
            close $figures
            exit 1
        }
    }
}
set clock_mode [info exists ::env(SDC_FILE)]
if {!$clock_mode} {
    foreach {cell path} $::env(BLOCK_POWER) {
        if {![file isfile $path]} {
            puts $figures "missing $path"
            close $figures
            exit 1
        }
    }
}
puts $figures "input layout $::env(DEF_FILE)"

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# The layer and cut resistances are the technology LEF's, as sign-off takes
# them, so the database is built from the LEF and the DEF alone
read_lef $::env(TECH_LEF)
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF_FILE)

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Clock nets: pins, places and the driver's transition
# ----------------------------------------------------------------------------
# The session reads the clock nets and stops when it has timing inputs
if {$clock_mode} {
    set clocks $figures
    foreach lib $::env(LIBERTY_FILES) {
        read_liberty $lib
    }
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
    read_spef $::env(SPEF_FILE)
    puts $clocks "input spef $::env(SPEF_FILE)"
    foreach clock [all_clocks] {
        puts $clocks "clock [get_name $clock] [get_property $clock period]"
    }

    set unit [expr {double([$block getDbUnitsPerMicron])}]
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set name [$net getName]
        set driver ""
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set xy [$iterm getAvgXY]
            if {[lindex $xy 0] == 0} {
                stop "no shape for [$inst getName]/[[$iterm getMTerm] getName]"
            }
            set io [$iterm getIoType]
            set x [expr {[lindex $xy 1] / $unit}]
            set y [expr {[lindex $xy 2] / $unit}]
            puts $clocks "pin $name [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] $x $y $io"
            if {$io eq "OUTPUT"} {
                set driver [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
            }
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            set io [$bterm getIoType]
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]
            puts $clocks "port $name [$bterm getName] $x $y $io"
            if {$io eq "INPUT"} {
                set driver [get_ports -quiet [$bterm getName]]
            }
        }
        if {$driver eq ""} {
            puts $clocks "driver $name none"
            continue
        }
        set rise [get_property $driver slew_max_rise]
        set fall [get_property $driver slew_max_fall]
        set domains [lmap clock [get_property $driver clocks] {get_name $clock}]
        puts $clocks "driver $name [get_full_name $driver] [expr {max($rise, $fall)}] $domains"
    }
    puts $clocks "end"
    close $clocks
    exit 0
}

# ----------------------------------------------------------------------------
# Instance powers
# ----------------------------------------------------------------------------
# A hardened block draws the whole power of its own power file, keyed by
# the block's instance name or else by its cell. Sign-off's table has six
# columns and the project's power sessions write two.
proc file_power {path} {
    set stream [open $path]
    set header [gets $stream]
    if {[lindex [split $header \t] 0] ne "instance" || [lindex [split $header \t] end] ne "total_w"} {
        stop "$path: unparsed header $header"
    }
    set powers [dict create]
    while {[gets $stream line] >= 0} {
        set fields [split $line \t]
        set watts [lindex $fields end]
        if {[llength $fields] ni {2 6} || ![string is double -strict $watts]} {
            stop "$path: unparsed line $line"
        }
        dict set powers [lindex $fields 0] $watts
    }
    close $stream
    if {[dict size $powers] == 0} {
        stop "$path: no instance"
    }
    return $powers
}

set block_watts [dict create]
foreach {cell path} $::env(BLOCK_POWER) {
    set total 0.0
    dict for {name watts} [file_power $path] {
        set total [expr {$total + $watts}]
    }
    dict set block_watts $cell $total
    puts $figures "block $cell [format %.6e $total]"
}

puts $figures "input power $::env(POWER_FILE)"
set powers [file_power $::env(POWER_FILE)]
set total 0.0
set unknown 0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set cell [[$inst getMaster] getName]
    if {[dict exists $block_watts $name]} {
        set watts [dict get $block_watts $name]
    } elseif {[dict exists $block_watts $cell]} {
        set watts [dict get $block_watts $cell]
    } elseif {[dict exists $powers $name]} {
        set watts [dict get $powers $name]
    } elseif {[[$inst getMaster] getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP}} {
        continue
    } else {
        incr unknown
        continue
    }
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
    set total [expr {$total + $watts}]
}
puts $figures "power total [format %.6e $total]"
puts $figures "power unlisted $unknown"

# ----------------------------------------------------------------------------
# Solve each supply net
# ----------------------------------------------------------------------------
# Every net is fed over its block pins, which lie on the level's top supply
# layer only
set volts $::env(SUPPLY_VOLTAGE)
foreach net [$block getNets] {
    if {[$net getSigType] eq "POWER"} {
        set_pdnsim_net_voltage -net [$net getName] -voltage $volts
    } elseif {[$net getSigType] eq "GROUND"} {
        set_pdnsim_net_voltage -net [$net getName] -voltage 0
    }
}

foreach name $::env(SUPPLY_NETS) {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        stop "no net $name"
    }
    set layers {}
    foreach port [$net getBTerms] {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                lappend layers [[$box getTechLayer] getName]
            }
        }
    }
    puts $figures "feed $name [llength $layers] [lsort -unique $layers]"
    set stem [file join $::env(OUT_DIR) $name]
    analyze_power_grid -net $name -voltage_file $stem.voltage.csv -enable_em -em_outfile $stem.current.csv
    puts $figures "solved $name $stem.current.csv $stem.voltage.csv"
}

puts $figures "supply $volts"
puts $figures "end"
close $figures
