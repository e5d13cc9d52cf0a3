# ============================================================================
# global_route.tcl : input diodes, global routes and repair on them
# ============================================================================

source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/corners.tcl

set corners {slow fast}
open_corners $corners

# Clock nets above the leaves, the trunk among them, stay on Metal4 and
# Metal5 and reach buffer pins by via stacks
set clock_layer_min Metal4
set clock_layer_max Metal5
set_layer_limits
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$clock_layer_max

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Input diodes
# ----------------------------------------------------------------------------
# The abstract that the top reads carries no antenna figures, so the top's
# router cannot see the gates behind the partition's inputs. Each data input
# gets a diode beside its pin. The clock pin needs none, because its trunk
# buffer has a large gate and the top reaches it on Metal5.
set diode_cell sg13g2_antennanp
set diode_master [[ord::get_db] findMaster $diode_cell]
set diodes 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND CLOCK}
            || [$bterm getName] eq $clock_port || [$bterm getNet] eq "NULL"} {
        continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set diode [odb::dbInst_create $block $diode_master input_diode_[incr diodes]]
    [$diode findITerm A] connect [$bterm getNet]
    $diode setLocation [expr {max([$box xMax], [[$block getCoreArea] xMin])}] [$box yMin]
    $diode setPlacementStatus PLACED
}
global_connect
detailed_placement

# ----------------------------------------------------------------------------
# Global routes
# ----------------------------------------------------------------------------
global_route -congestion_report_file $::env(STAGE_OUT).congestion.rpt
estimate_parasitics -global_routing
read_built_constraints
set_macro_hold_margin

set stream [open $::env(STAGE_OUT).rpt w]
puts $stream [format "%-24s %12d" "input diodes" $diodes]
puts $stream "\nGlobal routes before repair"
corner_figures $corners $stream

# ----------------------------------------------------------------------------
# Repair on the global routes
# ----------------------------------------------------------------------------
set setup_margin 0.05
set hold_margin 0.03

global_route -start_incremental
repair_design_rules
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

# Antenna diodes where the routes break the ratio, kept 10% clear of it
set antenna_margin 10
repair_antennas $diode_cell -ratio_margin $antenna_margin
check_cells
check_supply
check_constraints

estimate_parasitics -global_routing
puts $stream "\nGlobal routes after repair"
corner_figures $corners $stream
puts $stream ""
cell_figures $stream
puts $stream [format "%-24s %12d" "antenna violations" [check_antennas]]
close $stream

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 \
    > $::env(STAGE_OUT).setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3 \
    > $::env(STAGE_OUT).hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $::env(STAGE_OUT).drv.rpt

save_stage
