# ============================================================================
# service_power_session.tcl : power session with the macros' clock-pin states
# ============================================================================

source [file join [file dirname [info script]] .. flow checks power.tcl]

# ----------------------------------------------------------------------------
# Macro pins
# ----------------------------------------------------------------------------
# One line a macro pin: instance, pin, net, toggles per second, duty, the
# origin of the activity and the pin's largest slew. The timer prints the
# duty to three digits only, so the pricing reads it again from the table
# under the net's or pin's name.
set macro_lines {}
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]
            || ![get_property [get_lib_cells -of_objects $cell] is_memory]} {
        continue
    }
    set name [get_full_name $cell]
    foreach pin_name {A_CLK A_MEN A_REN A_WEN} {
        set pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == $pin_name"]
        if {$pin eq ""} {
            puts "ERROR: macro $name has no pin $pin_name"
            exit 1
        }
        lassign [get_property $pin activity] density duty origin
        set slew [get_property $pin slew_max]
        set net [get_nets -quiet -of_objects $pin]
        set net_name [expr {$net eq "" ? "-" : [get_full_name $net]}]
        lappend macro_lines [list $name $pin_name $net_name $density $duty $origin $slew]
    }
}

set output [open $::env(MACRO_PINS) w]
foreach line $macro_lines {
    puts $output [join $line "\t"]
}
puts $output end
close $output
