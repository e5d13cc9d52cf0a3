# ============================================================================
# cts.tcl : clock tree below the trunk taps
# ============================================================================

source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/$stage_corners
source $::env(LAYOUT_OPTIONS)

set corners {slow fast}
open_corners $corners
set_layer_limits
estimate_parasitics -placement

set block [ord::get_db_block]

proc is_buffer {inst} {
    set cell [lindex [get_lib_cells -quiet [[$inst getMaster] getName]] 0]
    return [expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
}

# ----------------------------------------------------------------------------
# Trunk and tap
# ----------------------------------------------------------------------------
# The trunk is every net and buffer from the clock port down to the tap, the
# first net that reaches a register, a memory or a clock gate.
set trunk_nets {}
set trunk_cells {}
set tap_nets {}
set nets [list [[$block findBTerm $clock_port] getNet]]
while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
        set loads 0
        set buffers {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
                continue
            }
            if {[is_buffer $inst]} {
                lappend buffers $inst
            } else {
                incr loads
            }
        }
        if {$loads > 0} {
            lappend tap_nets [$net getName]
        } else {
            lappend trunk_nets [$net getName]
            foreach inst $buffers {
                lappend trunk_cells [$inst getName]
                lappend next [[$inst getFirstOutput] getNet]
            }
        }
    }
    set nets $next
}
if {[llength $tap_nets] != 1} {
    fail "the clock trunk ends in [llength $tap_nets] taps: $tap_nets"
}

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
# The trunk is held, so the tree is rooted at the tap. The builder runs from
# the clock itself and not on the tap and gate nets alone, because trees
# built net by net are not balanced against each other: the registers behind
# the clock gates then came 1.3 ns after the rest.
set_dont_touch [get_nets $trunk_nets]
set_dont_touch [get_cells $trunk_cells]

# Leaves are built to 0.2 ns at the slow corner, half the clock transition
# limit, because the sign-off check of 150 ps at the typical corner binds
# harder. The kit's fanout limit of 8 holds on clock nets too.
set leaf_slew 0.20
set cluster_size 8
set_max_transition -clock_path $leaf_slew [all_clocks]

clock_tree_synthesis -sink_clustering_size $cluster_size \
    -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -root_buf sg13g2_buf_16 \
    {*}$cts_tool_options
global_connect
detailed_placement

check_cells
check_supply

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_cts -out_file $::env(STAGE_OUT).cts.rpt

set stream [open $::env(STAGE_OUT).rpt w]
puts $stream [format "%-32s %10s" "tap net" [lindex $tap_nets 0]]
puts $stream [format "%-32s %10d" "trunk cells" [llength $trunk_cells]]

# Clock network from the port, through buffers and clock gates
set clock_nets {}
set nets [list [[$block findBTerm $clock_port] getNet]]
while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
        lappend clock_nets $net
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && ([is_buffer $inst]
                    || [[$inst getMaster] getName] eq $scan_clock_gate)} {
                lappend next [[$inst getFirstOutput] getNet]
            }
        }
    }
    set nets $next
}
set fanout_max 0
foreach net $clock_nets {
    set loads 0
    foreach iterm [$net getITerms] {
        incr loads [$iterm isInputSignal]
    }
    set fanout_max [expr {max($fanout_max, $loads)}]
}
puts $stream [format "%-32s %10d" "clock nets" [llength $clock_nets]]

# Slew at every register and memory clock pin
set worst_slew 0.0
set worst_pin ""
foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin [get_full_name $pin]
    }
}
puts $stream [format "%-32s %10.3f ns  %s" "clock pin slew, worst corner" $worst_slew $worst_pin]
puts $stream [format "%-32s %10d" "clock net fanout, largest" $fanout_max]

# Every clock gate drives buffers alone
set bare_gates 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $scan_clock_gate} {
        continue
    }
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal] && ![is_buffer [$iterm getInst]]} {
            incr bare_gates
            break
        }
    }
}
puts $stream [format "%-32s %10d" "clock gates without buffers" $bare_gates]
close $stream

foreach corner $corners {
    report_clock_latency -corner $corner -digits 3 >> $::env(STAGE_OUT).rpt
    report_clock_skew -corner $corner -digits 3 >> $::env(STAGE_OUT).rpt
}

save_stage

if {$fanout_max > $cluster_size || $bare_gates > 0 || $worst_slew > $leaf_slew} {
    fail "the tree breaks its targets: fanout $fanout_max, $bare_gates bare gates, slew $worst_slew ns"
}
