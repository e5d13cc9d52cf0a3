# ============================================================================
# trunk.tcl : beacon_group clock trunk over the middle macro
# ============================================================================

source $::env(FLOW_DIR)/common/open.tcl

open_stage

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Trunk ends
# ----------------------------------------------------------------------------
# The trunk leaves the clock pin at the middle of the west edge, runs east on
# Metal5 over the middle macro between two of its supply straps, and ends at
# the first branch point just beyond the macro's east halo.
set port [$block findBTerm $clock_port]
set pin_box [[lindex [$port getBPins] 0] getBBox]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

set middle ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match [lindex $middle_macros 0] [$inst getName]]} {
        set middle $inst
    }
}
if {$middle eq ""} {
    fail "no middle macro matches $middle_macros"
}
set middle_box [$middle getBBox]
if {$pin_y <= [$middle_box yMin] || $pin_y >= [$middle_box yMax]} {
    fail "the clock pin at [micron $pin_y] um does not face the middle macro"
}

# The trunk's Metal5 track must lie clear of every supply strap over the
# macro, with the double-width rule's spacing on both sides
set trunk_width [expr {2 * [[[[ord::get_db] getTech] findLayer Metal5] getWidth]}]
set clearance [expr {$trunk_width / 2 + 2 * [[[[ord::get_db] getTech] findLayer Metal5] getSpacing]}]
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia] || [[$shape getTechLayer] getName] ne "Metal5"} {
                continue
            }
            if {[$shape xMax] > [$middle_box xMin] && [$shape xMin] < [$middle_box xMax]
                    && [$shape yMin] - $clearance < $pin_y && $pin_y < [$shape yMax] + $clearance} {
                fail "the trunk at [micron $pin_y] um runs within the clearance of a $net strap"
            }
        }
    }
}

set branch_x [expr {[$middle_box xMax] + [dbu $macro_halo]}]

# ----------------------------------------------------------------------------
# Branch buffer and antenna diode
# ----------------------------------------------------------------------------
# No cell can stand over the macro, so 800 um of trunk metal reaches one gate
# and breaks the antenna ratio while the partition stands alone. A diode
# beside the branch buffer's input discharges it.
set trunk_cell sg13g2_buf_16
set diode_cell sg13g2_antennanp
set master [[ord::get_db] findMaster $trunk_cell]
set diode_master [[ord::get_db] findMaster $diode_cell]

set trunk_row ""
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] <= $pin_y && $pin_y < [$box yMax]
            && [$box xMin] <= $branch_x && $branch_x < [$box xMax]} {
        set trunk_row $row
    }
}
if {$trunk_row eq ""} {
    fail "no row runs at the trunk's height east of the middle macro"
}
set row_box [$trunk_row getBBox]
set site_width [[$trunk_row getSite] getWidth]
set branch_x [expr {[$row_box xMin] + ($branch_x - [$row_box xMin] + $site_width - 1) / $site_width * $site_width}]

set port_net [$port getNet]
set sinks [$port_net getITerms]

set tap_net [odb::dbNet_create $block clock_tap]
$tap_net setSigType CLOCK

set diode [odb::dbInst_create $block $diode_master clock_trunk_diode]
set branch [odb::dbInst_create $block $master clock_trunk_branch]
foreach inst [list $diode $branch] x [list $branch_x [expr {$branch_x + [$diode_master getWidth]}]] {
    $inst setOrient [$trunk_row getOrient]
    $inst setLocation $x [$row_box yMin]
    $inst setPlacementStatus FIRM
}

foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $tap_net
}
[$branch findITerm A] connect $port_net
[$branch findITerm X] connect $tap_net
[$diode findITerm A] connect $port_net
global_connect

# The cells that stand in the buffer's way move aside
detailed_placement

# ----------------------------------------------------------------------------
# Routing rule
# ----------------------------------------------------------------------------
# Double width and spacing on every layer. The router keeps the trunk on
# Metal4 and Metal5 by the clock layer range of the routing stage.
set trunk_rule clock_trunk
create_ndr -name $trunk_rule -width *2 -spacing *2
assign_ndr -ndr $trunk_rule -net [$port_net getName]

check_cells
check_supply

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
estimate_parasitics -placement
set stream [open $::env(STAGE_OUT).rpt w]
puts $stream [format "%-24s %-24s %10s %10s" instance cell "x (um)" "y (um)"]
foreach inst [list $diode $branch] {
    lassign [$inst getLocation] x y
    puts $stream [format "%-24s %-24s %10.2f %10.2f" [$inst getName] [[$inst getMaster] getName] [micron $x] [micron $y]]
}
puts $stream ""
puts $stream [format "%-24s %10.2f um" "trunk length" [micron [expr {[lindex [$branch getLocation] 0] - [$pin_box xMin]}]]]
puts $stream [format "%-24s %10.2f um" "trunk height" [micron $pin_y]]
puts $stream [format "%-24s %10d" "sinks on the tap" [llength $sinks]]
puts $stream [format "%-24s %10.3f ns" "slew at the branch" \
    [expr {[get_property [get_pins clock_trunk_branch/A] slew_max] }]]
close $stream

save_stage
