# ============================================================================
# trunk_route.tcl : clock trunk nets routed alone, for the detail route stage
# ============================================================================
# The detail route stage runs this script in a session of its own on the
# same global-routed database. Every signal net but the trunk nets is taken
# out of that copy, the trunk nets are routed alone, and their wires are
# written to $::env(TRUNK_WIRES) as paths of layer, via and rule names. The
# stage then lays those wires into the whole design before its own detailed
# routing, which keeps sound wires that it finds and routes the trunk nets
# first. Routed among the other nets, a trunk line was pushed off the tracks
# over its buffers' inputs by the write paths' Metal4 wires, and reached the
# pins through short runs on Metal2 and Metal3.

source $::env(FLOW_DIR)/common/open.tcl

read_db $::env(STAGE_IN)

set clock_layer_min Metal4
set clock_layer_max Metal5
set_layer_limits
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$clock_layer_max
set block [ord::get_db_block]

set trunk_rule clock_trunk
set trunk_nets {}
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq $trunk_rule} {
        lappend trunk_nets $net
    }
}
if {[llength $trunk_nets] == 0} {
    fail "no net has the trunk rule $trunk_rule"
}

# This copy is never saved: its other nets go, with the holds that keep the
# trunk's cells and nets from edits
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}
foreach net [$block getNets] {
    if {[lsearch -exact $trunk_nets $net] >= 0 || [$net isSpecial]
            || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    odb::dbNet_destroy $net
}

global_route
detailed_route -verbose 1 -first_nets [lmap net $trunk_nets {$net getName}]

# Each net's wire as paths: layer, wire type, whether the net's rule holds,
# and the points, vias and patches in order
proc wire_paths {net} {
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set paths {}
    set path ""
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op == $odb::dbWireDecoder_PATH} {
            if {$path ne ""} {
                lappend paths $path
            }
            set path [dict create layer [[$decoder getLayer] getName] type [$decoder getWireType] \
                          rule 0 items {}]
        } elseif {$op == $odb::dbWireDecoder_RULE} {
            dict set path rule 1
        } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
            dict lappend path items [list point {*}[$decoder getPoint]]
        } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
            dict lappend path items [list via [[$decoder getTechVia] getName]]
        } elseif {$op == $odb::dbWireDecoder_RECT} {
            dict lappend path items [list rect {*}[$decoder getRect]]
        } else {
            fail "wire of [$net getName] holds step $op, which the trunk route does not write"
        }
    }
    if {$path ne ""} {
        lappend paths $path
    }
    return $paths
}

set stream [open $::env(TRUNK_WIRES) w]
puts $stream "# Trunk wires routed alone by flow/common/trunk_route.tcl; generated, not edited"
foreach net $trunk_nets {
    if {[$net getWire] eq "NULL"} {
        fail "the trunk net [$net getName] has no wire after routing alone"
    }
    puts $stream [list [$net getName] [wire_paths $net]]
}
close $stream
