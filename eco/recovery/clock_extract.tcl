# ============================================================================
# clock_extract.tcl : a released partition's clock network, written out
# ============================================================================

source $::env(FLOW_DIR)/common/open.tcl
read_physical
read_db $::env(STAGE_IN)
set block [ord::get_db_block]

proc micron_point {inst} {
    lassign [$inst getLocation] x y
    return [list [micron $x] [micron $y]]
}

proc is_clock_cell {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]
                  || $master eq $::scan_clock_gate}]
}

# Every net from the clock port down, through buffers, inverters and clock
# gates, with its driver and loads
set cells {}
set nets {}
set net_rules {}
set queue [list [[$block findBTerm $clock_port] getNet]]
while {[llength $queue] > 0} {
    set next {}
    foreach net $queue {
        set driver {}
        set loads {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {[$iterm isOutputSignal]} {
                set driver [list [$inst getName] $pin]
                continue
            }
            if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
                continue
            }
            lappend loads [list [$inst getName] $pin]
            if {[is_clock_cell $inst] && ([$iterm getSigType] eq "CLOCK" || $pin in {A CLK})} {
                lappend cells [list [$inst getName] [[$inst getMaster] getName] {*}[micron_point $inst] [$inst getOrient]]
                lappend next [[$inst getFirstOutput] getNet]
            }
        }
        lappend nets [list [$net getName] $driver $loads]
        set rule [$net getNonDefaultRule]
        if {$rule ne "NULL"} {
            lappend net_rules [list [$net getName] [$rule getName]]
        }
    }
    set queue $next
}

# Place and master of every register and clock gate
set registers {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set sequential 0
    foreach pattern [concat $scan_flop_patterns $plain_flop_patterns [list $scan_clock_gate]] {
        if {[string match $pattern $master]} {
            set sequential 1
        }
    }
    if {$sequential && ![string match spare_* [$inst getName]]} {
        lappend registers [list [$inst getName] $master {*}[micron_point $inst] [$inst getOrient]]
    }
}

# Non-default rules of the clock nets: width and spacing by layer
set rules {}
foreach rule [$block getNonDefaultRules] {
    set layers {}
    foreach layer_rule [$rule getLayerRules] {
        lappend layers [list [[$layer_rule getLayer] getName] [micron [$layer_rule getWidth]] [micron [$layer_rule getSpacing]]]
    }
    lappend rules [list [$rule getName] $layers]
}

# Pins of the signal ports; the supply pins are the grid's
set pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend pins [list [$bterm getName] [[$box getTechLayer] getName] \
                [micron [$box xMin]] [micron [$box yMin]] [micron [$box xMax]] [micron [$box yMax]]]
        }
    }
}

# Core of the outline, width and height
set core [$block getCoreArea]
set core_size [list [micron [expr {[$core xMax] - [$core xMin]}]] [micron [expr {[$core yMax] - [$core yMin]}]]]

set stream [open $::env(OUTPUT) w]
puts $stream "# clock network of [file tail $::env(STAGE_IN)], written by eco/recovery/clock_extract.tcl"
puts $stream [list set clone_cells $cells]
puts $stream [list set clone_nets $nets]
puts $stream [list set clone_registers $registers]
puts $stream [list set clone_pins $pins]
puts $stream [list set clone_rules $rules]
puts $stream [list set clone_net_rules $net_rules]
puts $stream [list set clone_core_size $core_size]
close $stream
puts "clock network: [llength $cells] cells, [llength $nets] nets, [llength $registers] registers and gates"
