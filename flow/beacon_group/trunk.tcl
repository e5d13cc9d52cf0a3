# ============================================================================
# trunk.tcl : beacon_group clock trunk from the pin to the band
# ============================================================================

source $::env(FLOW_DIR)/common/open.tcl

open_stage

set block [ord::get_db_block]
set db_units [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Trunk ends
# ----------------------------------------------------------------------------
# The trunk leaves the clock pin at the middle of the west edge and ends at
# the first branch point, in the centre of the logic band between the macro
# rows.
set port [$block findBTerm $clock_port]
set pin_box [[lindex [$port getBPins] 0] getBBox]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

set core [$block getCoreArea]
set band_y0 [$core yMin]
set band_y1 [$core yMax]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$box yMin] == [$core yMin]} {
        set band_y0 [expr {max($band_y0, [$box yMax])}]
    } else {
        set band_y1 [expr {min($band_y1, [$box yMin])}]
    }
}
set branch_x [expr {([$core xMin] + [$core xMax]) / 2}]
set branch_y [expr {($band_y0 + $band_y1) / 2}]
if {abs($branch_y - $pin_y) > [dbu $clock_pin_tolerance]} {
    fail "the clock pin lies [micron [expr {$pin_y - $branch_y}]] um off the centre of the band"
}

# ----------------------------------------------------------------------------
# Trunk buffers
# ----------------------------------------------------------------------------
# Both buffers sit in the row under the pin, so that the trunk runs east
# along one row on Metal5.
set trunk_cell sg13g2_buf_16
set master [[ord::get_db] findMaster $trunk_cell]
set trunk_row ""
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] <= $pin_y && $pin_y < [$box yMax]
            && [$box xMin] <= $branch_x && $branch_x < [$box xMax]} {
        set trunk_row $row
    }
}
if {$trunk_row eq ""} {
    fail "no row runs under the clock pin to the centre of the band"
}
set row_box [$trunk_row getBBox]
set site_width [[$trunk_row getSite] getWidth]

set port_net [$port getNet]
set sinks [$port_net getITerms]

set trunk_net [odb::dbNet_create $block clock_trunk]
set tap_net [odb::dbNet_create $block clock_tap]
$trunk_net setSigType CLOCK
$tap_net setSigType CLOCK

set west [odb::dbInst_create $block $master clock_trunk_west]
set branch [odb::dbInst_create $block $master clock_trunk_branch]
set branch_x0 [expr {$branch_x - [$master getWidth] / 2}]
set branch_x0 [expr {[$row_box xMin] + ($branch_x0 - [$row_box xMin]) / $site_width * $site_width}]
foreach inst [list $west $branch] x [list [$row_box xMin] $branch_x0] {
    $inst setOrient [$trunk_row getOrient]
    $inst setLocation $x [$row_box yMin]
    $inst setPlacementStatus FIRM
}

foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $tap_net
}
[$west findITerm A] connect $port_net
[$west findITerm X] connect $trunk_net
[$branch findITerm A] connect $trunk_net
[$branch findITerm X] connect $tap_net
global_connect

# The cells that stand in the buffers' way move aside
detailed_placement

# ----------------------------------------------------------------------------
# Routing rule
# ----------------------------------------------------------------------------
# Double width and spacing on every layer. The router keeps these nets on
# Metal4 and Metal5 by the clock layer range of the routing stage.
set trunk_rule clock_trunk
create_ndr -name $trunk_rule -width *2 -spacing *2
assign_ndr -ndr $trunk_rule -net [$port_net getName]
assign_ndr -ndr $trunk_rule -net [$trunk_net getName]

check_cells
check_supply

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
estimate_parasitics -placement
set stream [open $::env(STAGE_OUT).rpt w]
puts $stream [format "%-24s %-24s %10s %10s" instance cell "x (um)" "y (um)"]
foreach inst [list $west $branch] {
    lassign [$inst getLocation] x y
    puts $stream [format "%-24s %-24s %10.2f %10.2f" [$inst getName] $trunk_cell [micron $x] [micron $y]]
}
puts $stream ""
puts $stream [format "%-24s %10.2f um" "trunk length" [micron [expr {[lindex [$branch getLocation] 0] - [lindex [$west getLocation] 0]}]]]
puts $stream [format "%-24s %10d" "sinks on the tap" [llength $sinks]]
puts $stream [format "%-24s %10.3f ns" "slew at the branch" \
    [expr {[get_property [get_pins clock_trunk_branch/A] slew_max] }]]
close $stream

save_stage
