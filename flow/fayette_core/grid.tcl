# ============================================================================
# grid.tcl : fayette_core supply grid joined to the partitions
# ============================================================================

source $::env(FLOW_DIR)/common/open.tcl

open_stage

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid: rails and TopMetal1 straps in the strips, TopMetal2 over the die
# ----------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width \
    -pitch $strap_pitch -offset $strap_offset -spacing [expr {$strap_pitch / 2.0 - $strap_width}]
add_pdn_stripe -grid core -layer TopMetal2 -width $top_strap_width \
    -pitch $top_strap_pitch -offset $top_strap_offset \
    -spacing [expr {$top_strap_pitch / 2.0 - $top_strap_width}]

# Channels between the partitions: the straps above cross the partitions at
# the partitions' strap places, and none of those lies in a channel, so each
# channel gets a VDD and a VSS strap of its own about its middle line. Left
# to itself, the grid generator fills a channel with two straps at the
# layer's minimum space (2 um), which breaks the kit's space beside a line
# wider than 5 um over a run of more than 50 um (TM2.bR, 5 um).
set block [ord::get_db_block]
set core [$block getCoreArea]
set column {}
foreach name $partition_instances {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        fail "no partition instance $name"
    }
    set box [$inst getBBox]
    lappend column [list [$box yMin] [$box yMax]]
}
set column [lsort -integer -index 0 $column]
set channel_pitch {}
set channel_middle {}
for {set index 1} {$index < [llength $column]} {incr index} {
    lassign [lindex $column [expr {$index - 1}]] below_y0 below_y1
    lassign [lindex $column $index] above_y0 above_y1
    set pitch [expr {$above_y0 - $below_y0}]
    if {$channel_pitch ne "" && $pitch != $channel_pitch} {
        fail "partitions stand [micron $channel_pitch] and [micron $pitch] um apart, so one strap pitch can't serve every channel"
    }
    set channel_pitch $pitch
    if {$channel_middle eq ""} {
        set channel_middle [expr {($below_y1 + $above_y0) / 2}]
    }
    set channel_height [expr {$above_y0 - $below_y1}]
}
if {$channel_pitch eq ""} {
    fail "no channel between the partitions"
}
set pair_height [expr {2 * $top_strap_width + $channel_strap_spacing}]
if {[dbu $pair_height] > $channel_height} {
    fail "a pair of channel straps ($pair_height um) is taller than the channel ([micron $channel_height] um)"
}
set channel_strap_offset [expr {[micron [expr {$channel_middle - [$core yMin]}]] - ($top_strap_width + $channel_strap_spacing) / 2.0}]
add_pdn_stripe -grid core -layer TopMetal2 -width $top_strap_width \
    -pitch [micron $channel_pitch] -offset $channel_strap_offset -spacing $channel_strap_spacing
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# Partitions: their TopMetal1 pins meet the TopMetal2 straps
# ----------------------------------------------------------------------------
define_pdn_grid -name partitions -macro -cells $partition_cell -voltage_domains CORE
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

pdngen

check_supply -floorplanning

save_stage
