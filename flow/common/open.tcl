# ============================================================================
# open.tcl : kit loading, constraints and stage databases
# ============================================================================

source $::env(FLOW_DIR)/common/settings.tcl
source $::env(FLOW_DIR)/$::env(DESIGN)/settings.tcl
source $::env(FLOW_DIR)/common/checks.tcl

set_thread_count $thread_count

proc fail {message} {
    puts "ERROR: $message"
    exit 1
}

proc macro_lefs {} {
    set files {}
    foreach master $::macro_masters {
        lappend files $::env(KIT_DIR)/sg13g2_sram/lef/$master.lef
    }
    return $files
}

proc macro_libs {} {
    set files {}
    foreach master $::macro_masters {
        lappend files $::env(KIT_DIR)/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
    }
    return $files
}

# Physical views. The technology and cell views are the platform's, which
# sign-off reads the layout with; their via rules differ from the kit's.
proc read_physical {} {
    read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
    read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
    foreach lef [concat [macro_lefs] $::env(EXTRA_LEFS)] {
        read_lef $lef
    }
}

# Slow corner timing views
proc read_timing {} {
    read_liberty $::env(KIT_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    foreach lib [concat [macro_libs] $::env(EXTRA_LIBS)] {
        read_liberty $lib
    }
}

# Constraints, with the platform's wire values. A warning while reading means
# that a constraint matched nothing.
proc read_constraints {} {
    set log $::env(STAGE_OUT).sdc.log
    log_begin $log
    read_sdc $::env(SDC_FILE)
    log_end
    set stream [open $log]
    set warnings [regexp -all -inline -line {^.*(?:WARNING|ERROR).*$} [read $stream]]
    close $stream
    if {[llength $warnings] > 0} {
        fail "constraints do not apply cleanly:\n[join $warnings \n]"
    }
    source $::env(PLATFORM_DIR)/setRC.tcl
}

# Every endpoint timed and every register clocked by one clock. Each gap is
# counted on a line of its own, and other lines are notes on the models. An
# endpoint that only a path delay bounds, such as a reset port into a
# synchronizer, is listed as unconstrained but has a timed path, so it passes.
proc check_constraints {} {
    set report $::env(STAGE_OUT).check_setup.rpt
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops \
        -generated_clocks > $report
    set stream [open $report]
    set lines [split [read $stream] \n]
    close $stream

    set gaps {}
    set listing ""
    foreach line $lines {
        if {[regexp {^Warning: There (?:is|are) \d+ unconstrained endpoints?\.} $line]} {
            set listing endpoints
        } elseif {[regexp {^Warning: There (?:is|are) } $line]} {
            set listing ""
            lappend gaps $line
        } elseif {$listing eq "endpoints" && [regexp {^\s+(\S+)$} $line -> name]} {
            set pin [get_pins -quiet $name]
            if {$pin eq ""} {
                set pin [get_ports -quiet $name]
            }
            if {$pin eq "" || [llength [find_timing_paths -to $pin -path_delay max]] == 0} {
                lappend gaps "unconstrained endpoint $name"
            }
        } else {
            set listing ""
        }
    }
    if {[llength $gaps] > 0} {
        fail "constraint gaps, listed in $report:\n[join [lrange $gaps 0 20] \n]"
    }
}

proc open_stage {} {
    read_timing
    read_db $::env(STAGE_IN)
    read_constraints
}

proc save_stage {} {
    write_db  $::env(STAGE_OUT).odb
    write_def $::env(STAGE_OUT).def
}

# Ports that a clock of the constraints starts at, marked as clock pins for
# the abstract and the DEF
proc mark_clock_ports {} {
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set bterm [[ord::get_db_block] findBTerm [get_full_name $source]]
            if {$bterm ne "NULL"} {
                $bterm setSigType CLOCK
            }
        }
    }
}

# Placement fences and their groups, which free their cells
proc release_fences {} {
    set block [ord::get_db_block]
    foreach group [$block getGroups] {
        set region [$group getRegion]
        odb::dbGroup_destroy $group
        if {$region ne "NULL"} {
            odb::dbRegion_destroy $region
        }
    }
}

# Routing layers and the global router's track reductions
proc set_layer_limits {} {
    set_routing_layers -signal $::signal_layer_min-$::signal_layer_max
    foreach {layer adjustment} $::layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}

# Tracks of Metal1 to Metal5 on the cell grid, counted from the core origin
proc make_cell_tracks {core_x0 core_y0} {
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
        make_tracks $layer \
            -x_offset [expr {fmod($core_x0, $::track_pitch_x)}] -x_pitch $::track_pitch_x \
            -y_offset [expr {fmod($core_y0, $::track_pitch_y)}] -y_pitch $::track_pitch_y
    }
    make_tracks TopMetal1
    make_tracks TopMetal2
}

# Signal ports of the west and east edges, the clock port left out. Inputs go
# west, and so do the outputs that the settings name.
proc edge_ports {} {
    set west {}
    set east {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND} || $name eq $::clock_port} {
            continue
        }
        set west_output 0
        foreach pattern $::west_outputs {
            if {[string match $pattern $name]} {
                set west_output 1
            }
        }
        if {[$bterm getIoType] eq "INPUT" || $west_output} {
            lappend west $name
        } else {
            lappend east $name
        }
    }
    return [list $west $east]
}

# Placement site of the rows
proc row_site {} {
    foreach lib [[ord::get_db] getLibs] {
        set found [$lib findSite $::site]
        if {$found ne "NULL"} {
            return $found
        }
    }
    fail "no library holds site $::site"
}

proc micron {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {micron} {
    return [expr {round($micron * [[ord::get_db_block] getDbUnitsPerMicron])}]
}
