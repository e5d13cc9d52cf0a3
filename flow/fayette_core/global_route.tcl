# ============================================================================
# global_route.tcl : fayette_core edge diodes, global routes and repair
# ============================================================================

source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/fayette_core/corners.tcl

set corners {slow fast}
open_corners $corners

set clock_layer_min Metal4
set clock_layer_max Metal5
set_layer_limits
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$clock_layer_max

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Diodes at the partitions' edges
# ----------------------------------------------------------------------------
# The partition's abstract states no gate behind most of its pins, and the
# kit's antenna rule counts a driver that only a higher metal joins, so a top
# wire into a partition input, or out of a partition output into a top gate,
# can break the ratio in the GDS while the router's check passes. Each input
# of a partition and each gate that a partition drives gets a diode beside
# it. The clock pins need none, because the trunk reaches them on Metal5 from
# large buffers.
set diode_cell sg13g2_antennanp
set diode_master [[ord::get_db] findMaster $diode_cell]
set input_diodes 0
set load_diodes 0

proc add_diode {name net x y} {
    set diode [odb::dbInst_create [ord::get_db_block] $::diode_master $name]
    [$diode findITerm A] connect $net
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
}

foreach name $partition_instances {
    set partition [$block findInst $name]
    foreach iterm [$partition getITerms] {
        set net [$iterm getNet]
        set type [[$iterm getMTerm] getSigType]
        if {$net eq "NULL" || $type in {POWER GROUND} || [[$iterm getMTerm] getName] eq $clock_port} {
            continue
        }
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                fail "no shape of pin $name/[[$iterm getMTerm] getName]"
            }
            add_diode partition_input_diode_[incr input_diodes] $net $x $y
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {$load eq $iterm || ![$load isInputSignal]} {
                    continue
                }
                lassign [[$load getInst] getLocation] x y
                add_diode partition_load_diode_[incr load_diodes] $net $x $y
            }
        }
    }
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
puts $stream [format "%-24s %12d" "partition input diodes" $input_diodes]
puts $stream [format "%-24s %12d" "partition load diodes" $load_diodes]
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
