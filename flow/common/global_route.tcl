# ============================================================================
# global_route.tcl : edge diodes, global routes and repair on them
# ============================================================================

source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/$stage_corners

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
# Edge diodes
# ----------------------------------------------------------------------------
# The partition's abstract states no gate behind most of its pins, and the
# kit's antenna rule counts a driver that only a higher metal joins, so a
# wire across a partition's edge can break the ratio in the GDS while the
# router's check passes. The partition puts a diode beside each of its data
# inputs, and the top one beside each input of a partition and beside each
# gate that a partition drives. Clock pins need none, because the trunk
# reaches them on Metal5 from large buffers.
set diode_cell sg13g2_antennanp
set diode_master [[ord::get_db] findMaster $diode_cell]

# Diodes are counted by the prefix of their names
set diode_counts [dict create]
proc add_diode {prefix net x y} {
    dict incr ::diode_counts $prefix
    set name ${prefix}_diode_[dict get $::diode_counts $prefix]
    set diode [odb::dbInst_create [ord::get_db_block] $::diode_master $name]
    [$diode findITerm A] connect $net
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
}

switch -- $diode_sites {
    ports {
        dict set diode_counts input 0
        foreach bterm [$block getBTerms] {
            if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND CLOCK}
                    || [$bterm getName] eq $clock_port || [$bterm getNet] eq "NULL"} {
                continue
            }
            set box [[lindex [$bterm getBPins] 0] getBBox]
            add_diode input [$bterm getNet] [expr {max([$box xMax], [[$block getCoreArea] xMin])}] [$box yMin]
        }
    }
    partitions {
        dict set diode_counts partition_input 0
        dict set diode_counts partition_load 0
        foreach name $partition_instances {
            foreach iterm [[$block findInst $name] getITerms] {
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
                    add_diode partition_input $net $x $y
                } elseif {[$iterm isOutputSignal]} {
                    foreach load [$net getITerms] {
                        if {$load ne $iterm && [$load isInputSignal]} {
                            add_diode partition_load $net {*}[[$load getInst] getLocation]
                        }
                    }
                }
            }
        }
    }
    default {
        fail "diode_sites is $diode_sites, not ports or partitions"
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
set_hold_margins

set stream [open $::env(STAGE_OUT).rpt w]
dict for {prefix count} $diode_counts {
    puts $stream [format "%-24s %12d" "[string map {_ " "} $prefix] diodes" $count]
}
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
