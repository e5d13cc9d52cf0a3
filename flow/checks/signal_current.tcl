# ============================================================================
# signal_current.tcl : driver transition of every signal net
# ============================================================================

set figures [open $::env(FIGURES) w]

foreach name {TECH_LEF LEF_FILES DEF_FILE LIBERTY_FILES SDC_FILE SPEF_FILE} {
    foreach path $::env($name) {
        if {![file isfile $path]} {
            puts $figures "missing $path"
            close $figures
            exit 1
        }
    }
}
puts $figures "input layout $::env(DEF_FILE)"
puts $figures "input spef $::env(SPEF_FILE)"

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Layout and timing
# ----------------------------------------------------------------------------
read_lef $::env(TECH_LEF)
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF_FILE)
foreach lib $::env(LIBERTY_FILES) {
    read_liberty $lib
}
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)

# ----------------------------------------------------------------------------
# Drivers
# ----------------------------------------------------------------------------
# Each driver's rise and fall transitions in ns
set block [ord::get_db_block]
set nets 0
foreach net [$block getNets] {
    if {[$net getSigType] in {CLOCK POWER GROUND}} {
        continue
    }
    incr nets
    set name [$net getName]
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "OUTPUT"} {
            continue
        }
        set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq ""} {
            puts $figures "error no timing pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            close $figures
            exit 1
        }
        lappend drivers $pin
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            lappend drivers [get_ports -quiet [$bterm getName]]
        }
    }
    if {$drivers eq ""} {
        puts $figures "driver $name none"
        continue
    }
    foreach driver $drivers {
        set rise [get_property $driver slew_max_rise]
        set fall [get_property $driver slew_max_fall]
        puts $figures "driver $name [get_full_name $driver] $rise $fall"
    }
}
puts $figures "nets $nets"
puts $figures "end"
close $figures
