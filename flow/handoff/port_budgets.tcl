# ============================================================================
# port_budgets.tcl : a mode's constraints with budgets at the ports
# ============================================================================

# Read in place of a mode's SDC where a level is timed through its own view,
# and in the flat session that it is compared with. The budgets count from
# the clock edge at the ports, because the registers that the mean clock
# arrival is taken over stand inside the view.
set ::clock_tree_built 0

# Through the view, the registers of a clock are launched from the view's
# pin of that clock. The view's cell counts as a register of every clock,
# and an exception from it would also take the paths of its other clocks.
if {[info exists ::env(WRAPPER_INSTANCE)] && [info commands level_registers] eq ""} {
    rename all_registers level_registers
    proc all_registers {args} {
        if {[llength $args] != 2 || [lindex $args 0] ne "-clock"} {
            return [level_registers {*}$args]
        }
        set pins {}
        foreach clock [get_clocks [lindex $args 1]] {
            foreach source [get_property $clock sources] {
                lappend pins [get_pins $::env(WRAPPER_INSTANCE)/[get_full_name $source]]
            }
        }
        return $pins
    }
}

source $::env(MODE_SDC)
