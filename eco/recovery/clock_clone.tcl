# ============================================================================
# clock_clone.tcl : the released partition's clock tree, built again
# ============================================================================

source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/$stage_corners
source $::env(LAYOUT_OPTIONS)

set corners {slow fast}
open_corners $corners
set_layer_limits
estimate_parasitics -placement

source $::env(CLOCK_CLONE)
set block [ord::get_db_block]
set db [ord::get_db]
set leaf_fanout_max 8
set cluster_buffer sg13g2_buf_4
set gate_buffer    sg13g2_buf_8

proc is_gate {inst} {
    return [expr {[[$inst getMaster] getName] eq $::scan_clock_gate}]
}

proc is_buffer {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]}]
}

proc output_pin {inst} {
    return [expr {[is_gate $inst] ? "GCLK" : [[[$inst getFirstOutput] getMTerm] getName]}]
}

# ----------------------------------------------------------------------------
# Clock domains of the new netlist
# ----------------------------------------------------------------------------
# Each clock pin belongs to the tap or to the clock gate above it. The tap is
# the first net from the port that reaches anything but a buffer.
set domain [dict create]
set gate_parent [dict create]
set tap_net ""
set queue [list [list [[$block findBTerm $clock_port] getNet] tap]]
while {[llength $queue] > 0} {
    set next {}
    foreach item $queue {
        lassign $item net owner
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] || ![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
                continue
            }
            if {[is_buffer $inst]} {
                lappend next [list [[$inst getFirstOutput] getNet] $owner]
            } else {
                incr loads
                if {[is_gate $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
                    dict set gate_parent [$inst getName] $owner
                    lappend next [list [[$inst findITerm GCLK] getNet] [$inst getName]]
                } else {
                    dict set domain [$inst getName]/[[$iterm getMTerm] getName] $owner
                }
            }
        }
        if {$owner eq "tap" && $loads > 0 && $tap_net eq ""} {
            set tap_net $net
        }
    }
    set queue $next
}
if {$tap_net eq ""} {
    fail "no clock tap found"
}

# ----------------------------------------------------------------------------
# Released network below the tap
# ----------------------------------------------------------------------------
set released_cells [dict create]
foreach entry $clone_cells {
    lassign $entry name master x y orient
    dict set released_cells $name [list $master $x $y $orient]
}
set released_nets [dict create]
foreach entry $clone_nets {
    lassign $entry name driver loads
    dict set released_nets $name [list $driver $loads]
}

# Walk the released nets from the tap, with the owner of each
if {![dict exists $released_nets [$tap_net getName]]} {
    fail "the released network has no net [$tap_net getName]"
}
set order {}
set queue [list [list [$tap_net getName] tap]]
while {[llength $queue] > 0} {
    set next {}
    foreach item $queue {
        lassign $item name owner
        lappend order $item
        foreach load [lindex [dict get $released_nets $name] 1] {
            lassign $load inst_name pin
            if {![dict exists $released_cells $inst_name]} {
                continue
            }
            set master [lindex [dict get $released_cells $inst_name] 0]
            foreach candidate [dict keys $released_nets] {
                if {[lindex [dict get $released_nets $candidate] 0 0] eq $inst_name} {
                    lappend next [list $candidate [expr {$master eq $scan_clock_gate ? $inst_name : $owner}]]
                }
            }
        }
    }
    set queue $next
}

# ----------------------------------------------------------------------------
# Buffers in their released places
# ----------------------------------------------------------------------------
set created {}
foreach item $order {
    set driver [lindex [dict get $released_nets [lindex $item 0]] 0]
    set name [lindex $driver 0]
    if {[$block findInst $name] ne "NULL" || ![dict exists $released_cells $name]} {
        continue
    }
    lassign [dict get $released_cells $name] master x y orient
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM
    lappend created $inst
}

# ----------------------------------------------------------------------------
# Nets and loads
# ----------------------------------------------------------------------------
# A load moves to its released net only where it stays in the same domain,
# so that no register changes its clock gate
set moved 0
set kept_out 0
set placed_loads [dict create]
foreach item $order {
    lassign $item name owner
    lassign [dict get $released_nets $name] driver loads
    set driver_inst [$block findInst [lindex $driver 0]]
    if {$driver_inst eq "NULL"} {
        fail "the released driver [lindex $driver 0] of $name is missing"
    }
    set driver_pin [$driver_inst findITerm [output_pin $driver_inst]]
    set net [$driver_pin getNet]
    if {$net eq "NULL"} {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $name]
        }
        $driver_pin connect $net
    }
    $net setSigType CLOCK
    foreach load $loads {
        lassign $load inst_name pin
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            continue
        }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            continue
        }
        if {[is_buffer $inst] && [lsearch -exact $created $inst] >= 0} {
            $iterm disconnect
            $iterm connect $net
            continue
        }
        set key [expr {[is_gate $inst] ? "gate" : "sink"}]
        set new_owner [expr {$key eq "gate" ? ([dict exists $gate_parent $inst_name] ? [dict get $gate_parent $inst_name] : "")
                                            : ([dict exists $domain $inst_name/$pin] ? [dict get $domain $inst_name/$pin] : "")}]
        if {$new_owner ne $owner} {
            incr kept_out
            continue
        }
        $iterm disconnect
        $iterm connect $net
        dict set placed_loads $inst_name/$pin 1
        incr moved
    }
}

# ----------------------------------------------------------------------------
# Loads that the released network does not reach
# ----------------------------------------------------------------------------
# Leaf nets drive clock pins of registers and macros alone
proc leaf_nets {} {
    set found {}
    foreach net [$::block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver ""
        set sinks 0
        set others 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[is_buffer [$iterm getInst]] || [is_gate [$iterm getInst]]} {
                incr others
            } else {
                incr sinks
            }
        }
        if {$driver ne "" && [is_buffer $driver] && $sinks > 0 && $others == 0} {
            lappend found $net
        }
    }
    return $found
}

proc pin_point {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_gap {net point} {
    set best ""
    foreach iterm [$net getITerms] {
        lassign [pin_point $iterm] x y
        set gap [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
        if {$best eq "" || $gap < $best} {
            set best $gap
        }
    }
    return $best
}

# Owner of a net: the tap or the clock gate above it
proc net_owner {net} {
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        if {[is_gate $driver]} {
            return [$driver getName]
        }
        if {$net eq $::tap_net} {
            return tap
        }
        set net "NULL"
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
        if {$net eq "NULL"} {
            return ""
        }
    }
}

set leaves [dict create]
foreach net [leaf_nets] {
    dict lappend leaves [net_owner $net] $net
}

# Nets of the upper tree: clock nets that drive buffers alone
set uppers [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || $net eq $tap_net} {
        continue
    }
    set driver ""
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {![is_buffer [$iterm getInst]]} {
            incr sinks
        }
    }
    if {$driver ne "" && [is_buffer $driver] && $sinks == 0} {
        dict lappend uppers [net_owner $net] $net
    }
}

# Loads that each released net has lost to the new clock gates
proc released_loads {name} {
    if {![dict exists $::released_nets $name]} {
        return 0
    }
    return [llength [lindex [dict get $::released_nets $name] 1]]
}

proc nearest {nets iterm {need_deficit 0}} {
    set best ""
    set found ""
    foreach net $nets {
        set loads [expr {[llength [$net getITerms]] - 1}]
        if {$loads >= $::leaf_fanout_max} {
            continue
        }
        if {$need_deficit && $loads >= [released_loads [$net getName]]} {
            continue
        }
        set gap [net_gap $net [pin_point $iterm]]
        if {$best eq "" || $gap < $best} {
            set best $gap
            set found $net
        }
    }
    return [list $found $best]
}

# Each register or gate left on a domain's root net hangs on the tree of its
# own domain, the rest are clustered below. A new clock gate takes a net of
# the upper tree, so that its registers come no later than the released
# ones. A register first takes a leaf that lost loads to the new gates,
# which brings that leaf's delay back to the released one.
set hung 0
set roots [list $tap_net]
foreach gate [dict keys $gate_parent] {
    lappend roots [[[$block findInst $gate] findITerm GCLK] getNet]
}
set clustered [dict create]
set new_gates {}
foreach root $roots {
    set owner tap
    foreach iterm [$root getITerms] {
        if {[$iterm isOutputSignal]} {
            set owner [expr {$root eq $tap_net ? "tap" : [[$iterm getInst] getName]}]
        }
    }
    foreach iterm [$root getITerms] {
        if {[$iterm isOutputSignal] || ![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_buffer $inst] || [[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
            continue
        }
        if {[dict exists $placed_loads [$inst getName]/[[$iterm getMTerm] getName]]} {
            continue
        }
        set owner_leaves [expr {[dict exists $leaves $owner] ? [dict get $leaves $owner] : {}}]
        set owner_uppers [expr {[dict exists $uppers $owner] ? [dict get $uppers $owner] : {}}]
        set choice {"" ""}
        if {[is_gate $inst] && $owner eq "tap"} {
            lappend new_gates $iterm
            continue
        }
        if {[is_gate $inst]} {
            set choice [nearest $owner_leaves $iterm]
        } else {
            set choice [nearest $owner_leaves $iterm 1]
            if {[lindex $choice 0] eq "" || [lindex $choice 1] >= [dbu 150.0]} {
                set choice [nearest $owner_leaves $iterm]
            }
        }
        lassign $choice leaf best
        if {$leaf ne "" && $best < [dbu 300.0]} {
            $iterm disconnect
            $iterm connect $leaf
            incr hung
        } else {
            dict lappend clustered [$root getName] $iterm
        }
    }
}

# The new clock gates take a buffer of their own on the tap, at their centre,
# so that their registers come no later than the released ones
set gate_buffer_count 0
if {[llength $new_gates] > 0} {
    set sum_x 0
    set sum_y 0
    foreach iterm $new_gates {
        lassign [pin_point $iterm] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set buffer [odb::dbInst_create $block [$db findMaster $gate_buffer] clkbuf_recovery_gates]
    $buffer setLocation [expr {$sum_x / [llength $new_gates]}] [expr {$sum_y / [llength $new_gates]}]
    $buffer setPlacementStatus PLACED
    lappend created $buffer
    set net [odb::dbNet_create $block clknet_recovery_gates]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    foreach iterm $new_gates {
        $iterm disconnect
        $iterm connect $net
    }
    [$buffer findITerm A] connect $tap_net
    incr gate_buffer_count
}

# Clusters of at most eight loads, each on a buffer at its centre, until
# the root drives eight loads or fewer
proc by_place {a b} {
    lassign [pin_point $a] ax ay
    lassign [pin_point $b] bx by
    if {$ax != $bx} {
        return [expr {$ax < $bx ? -1 : 1}]
    }
    return [expr {$ay < $by ? -1 : ($ay > $by)}]
}

set cluster_count 0
dict for {root_name iterms} $clustered {
    set root [$block findNet $root_name]
    set others [expr {[llength [$root getITerms]] - 1 - [llength $iterms]}]
    set level $iterms
    while {$others + [llength $level] > $leaf_fanout_max} {
        set sorted [lsort -command by_place $level]
        set next {}
        for {set index 0} {$index < [llength $sorted]} {incr index $leaf_fanout_max} {
            set group [lrange $sorted $index [expr {$index + $leaf_fanout_max - 1}]]
            set sum_x 0
            set sum_y 0
            foreach iterm $group {
                lassign [pin_point $iterm] x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
            }
            set name clkbuf_recovery_$cluster_count
            incr cluster_count
            set buffer [odb::dbInst_create $block [$db findMaster $cluster_buffer] $name]
            $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
            $buffer setPlacementStatus PLACED
            lappend created $buffer
            set net [odb::dbNet_create $block ${name}_net]
            $net setSigType CLOCK
            [$buffer findITerm X] connect $net
            foreach iterm $group {
                $iterm disconnect
                $iterm connect $net
            }
            lappend next [$buffer findITerm A]
        }
        set level $next
    }
    foreach iterm $level {
        if {[$iterm getNet] eq "NULL"} {
            $iterm connect $root
        }
    }
}

# ----------------------------------------------------------------------------
# Buffers left without loads
# ----------------------------------------------------------------------------
# A released buffer whose sinks all moved behind a new gate drives nothing,
# and one above it may drive nothing once it is gone
set removed 0
set found 1
while {$found} {
    set found 0
    foreach inst $created {
        set net [[$inst findITerm [output_pin $inst]] getNet]
        set loads 0
        if {$net ne "NULL"} {
            foreach iterm [$net getITerms] {
                incr loads [$iterm isInputSignal]
            }
        }
        if {$loads == 0} {
            set created [lsearch -all -inline -not -exact $created $inst]
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} {
                odb::dbNet_destroy $net
            }
            incr removed
            set found 1
            break
        }
    }
}

# ----------------------------------------------------------------------------
# Non-default rules of the released nets
# ----------------------------------------------------------------------------
# The tree builder gave the released tree's upper nets a rule of double
# spacing, which their delay rests on
foreach entry $clone_rules {
    lassign $entry rule_name layers
    if {[$block findNonDefaultRule $rule_name] ne "NULL"} {
        continue
    }
    set widths {}
    set spacings {}
    foreach layer $layers {
        lassign $layer layer_name width spacing
        lappend widths $layer_name $width
        lappend spacings $layer_name $spacing
    }
    create_ndr -name $rule_name -width $widths -spacing $spacings
}
set ruled 0
foreach entry $clone_net_rules {
    lassign $entry net_name rule_name
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [$net getNonDefaultRule] ne "NULL"} {
        continue
    }
    $net setNonDefaultRule [$block findNonDefaultRule $rule_name]
    incr ruled
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
global_connect
detailed_placement
foreach inst $created {
    if {[$inst getPlacementStatus] ne "FIRM"} {
        $inst setPlacementStatus FIRM
    }
}
check_cells
check_supply

set_propagated_clock [all_clocks]
estimate_parasitics -placement

set stream [open $::env(STAGE_OUT).rpt w]
puts $stream [format "%-32s %10s" "tap net" [$tap_net getName]]
puts $stream [format "%-32s %10d" "released buffers built" [expr {[llength $created] - $cluster_count}]]
puts $stream [format "%-32s %10d" "loads on released nets" $moved]
puts $stream [format "%-32s %10d" "loads in another domain" $kept_out]
puts $stream [format "%-32s %10d" "loads hung on leaves" $hung]
puts $stream [format "%-32s %10d" "cluster buffers" $cluster_count]
puts $stream [format "%-32s %10d" "new clock gates on the tap" [llength $new_gates]]
puts $stream [format "%-32s %10d" "nets with a released rule" $ruled]
puts $stream [format "%-32s %10d" "buffers left without loads" $removed]
close $stream

save_stage
