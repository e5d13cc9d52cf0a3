# ============================================================================
# detail_route.tcl : fill, detailed routes and antenna rounds
# ============================================================================

source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/$stage_corners

set corners {slow fast}
open_corners $corners

set clock_layer_min Metal4
set clock_layer_max Metal5
set_layer_limits
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$clock_layer_max

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Plain fill only: the kit's decap cells break rule M1.b beside some cells
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect
check_cells
check_supply

# ----------------------------------------------------------------------------
# Routes
# ----------------------------------------------------------------------------
set drc_report $::env(STAGE_OUT).drc.rpt

# The trunk nets are routed first and give way last, so that no other clock
# wire takes their tracks and no placement can push them off their layers
set trunk_rule clock_trunk
set trunk_layers {Metal4 Metal5}
set trunk_nets {}
foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq $trunk_rule} {
        lappend trunk_nets [$net getName]
    }
}
if {[llength $trunk_nets] == 0} {
    fail "no net has the trunk rule $trunk_rule"
}

# The trunk nets are first routed alone, in a session of their own on the
# same input (flow/common/trunk_route.tcl), and their wires are laid in here.
# The router keeps sound wires that it finds, so each trunk net keeps the
# straight via stacks into its buffers that it gets with no other net about.
set ::env(TRUNK_WIRES) $::env(STAGE_OUT).trunk_wires.tcl
file delete $::env(TRUNK_WIRES)
if {[catch {exec [info nameofexecutable] -exit -no_init $::env(FLOW_DIR)/common/trunk_route.tcl \
                > $::env(STAGE_OUT).trunk_route.log 2>@1} message]} {
    fail "routing the trunk nets alone failed ($::env(STAGE_OUT).trunk_route.log): $message"
}
if {![file exists $::env(TRUNK_WIRES)]} {
    fail "routing the trunk nets alone wrote no wires ($::env(STAGE_OUT).trunk_route.log)"
}

proc lay_wire {net paths} {
    set tech [ord::get_db_tech]
    set rule [$net getNonDefaultRule]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    foreach path $paths {
        set layer [$tech findLayer [dict get $path layer]]
        if {[dict get $path rule]} {
            $encoder newPath $layer [dict get $path type] [$rule getLayerRule $layer]
        } else {
            $encoder newPath $layer [dict get $path type]
        }
        foreach item [dict get $path items] {
            switch -- [lindex $item 0] {
                point { $encoder addPoint {*}[lrange $item 1 end] }
                via   { $encoder addTechVia [$tech findVia [lindex $item 1]] }
                rect  { $encoder addRect {*}[lrange $item 1 4] }
            }
        }
    }
    $encoder end
}

set laid {}
set stream [open $::env(TRUNK_WIRES)]
while {[gets $stream line] >= 0} {
    if {[string match "#*" $line]} {
        continue
    }
    lassign $line name paths
    if {[lsearch -exact $trunk_nets $name] < 0} {
        fail "the trunk wires name $name, which carries no trunk rule here"
    }
    lay_wire [[ord::get_db_block] findNet $name] $paths
    lappend laid $name
}
close $stream
if {[llength $laid] != [llength $trunk_nets]} {
    fail "[llength $laid] of [llength $trunk_nets] trunk nets were routed alone"
}

detailed_route -output_drc $drc_report -verbose 1 -first_nets $trunk_nets
set violations [router_violations $drc_report]
set antenna_violations [check_antennas]

# Antenna rounds: diodes where the routed wires break the ratio, then the
# router again on the nets that changed
set antenna_rounds 0
set antenna_rounds_max 3
set diode_cell sg13g2_antennanp
set antenna_margin 10
while {$antenna_violations > 0 && $antenna_rounds < $antenna_rounds_max} {
    incr antenna_rounds
    repair_antennas $diode_cell -ratio_margin $antenna_margin
    global_connect
    detailed_route -output_drc $drc_report -verbose 1 -first_nets $trunk_nets
    set violations [router_violations $drc_report]
    set antenna_violations [check_antennas]
}

# ----------------------------------------------------------------------------
# Trunk width
# ----------------------------------------------------------------------------
# The router narrows a trunk wire to the default width where it enters a pin
# or drops through a via stack to a buffer. Every run of a trunk net on a
# trunk layer takes the trunk's width, and the router's checker then runs on
# the whole design.
# Reads the net's wire path by path and writes it again, with the rule's
# width on each narrow run of a trunk layer
proc widen_tapers {net layers} {
    set rule [$net getNonDefaultRule]
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set paths {}
    set path ""
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op == $odb::dbWireDecoder_PATH} {
            if {$path ne ""} {
                lappend paths $path
            }
            set path [dict create layer [$decoder getLayer] type [$decoder getWireType] rule "" items {}]
        } elseif {$op == $odb::dbWireDecoder_RULE} {
            dict set path rule [$decoder getRule]
        } elseif {$op == $odb::dbWireDecoder_POINT} {
            dict lappend path items [list point {*}[$decoder getPoint]]
        } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
            dict lappend path items [list point {*}[$decoder getPoint]]
        } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
            dict lappend path items [list via [$decoder getTechVia]]
        } elseif {$op == $odb::dbWireDecoder_RECT} {
            dict lappend path items [list rect {*}[$decoder getRect]]
        } else {
            fail "wire of [$net getName] holds step $op, which the taper repair does not read"
        }
    }
    if {$path ne ""} {
        lappend paths $path
    }

    set widened 0
    set encoder [odb::dbWireEncoder]
    $encoder begin [$net getWire]
    foreach path $paths {
        set layer [dict get $path layer]
        set layer_rule [dict get $path rule]
        if {$layer_rule eq "" && [$layer getName] in $layers} {
            set layer_rule [$rule getLayerRule $layer]
            incr widened [expr {$layer_rule ne ""}]
        }
        if {$layer_rule eq ""} {
            $encoder newPath $layer [dict get $path type]
        } else {
            $encoder newPath $layer [dict get $path type] $layer_rule
        }
        foreach item [dict get $path items] {
            switch -- [lindex $item 0] {
                point { $encoder addPoint {*}[lrange $item 1 end] }
                via   { $encoder addTechVia [lindex $item 1] }
                rect  { $encoder addRect {*}[lrange $item 1 4] }
            }
        }
    }
    $encoder end
    return $widened
}

set widened 0
foreach name $trunk_nets {
    set net [[ord::get_db_block] findNet $name]
    if {[$net getWire] ne "NULL"} {
        incr widened [widen_tapers $net $trunk_layers]
    }
}
set check_report $::env(STAGE_OUT).check_drc.rpt
drt::check_drc -output_file $check_report
set violations [router_violations $check_report]
set antenna_violations [check_antennas]

set stream [open $::env(STAGE_OUT).rpt w]
puts $stream [format "%-24s %12d" "trunk nets" [llength $trunk_nets]]
puts $stream [format "%-24s %12d" "trunk tapers widened" $widened]
puts $stream [format "%-24s %12d" "router violations" $violations]
puts $stream [format "%-24s %12d" "antenna violations" $antenna_violations]
puts $stream [format "%-24s %12d" "antenna rounds" $antenna_rounds]
close $stream

save_stage

if {$violations > 0 || $antenna_violations > 0} {
    fail "the routes hold $violations router violations and $antenna_violations antenna violations"
}
