# ============================================================================
# trunk.tcl : fayette_core clock trunk, partition feeds and tree
# ============================================================================

source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/fayette_core/corners.tcl
source $::env(LAYOUT_OPTIONS)

set corners {slow fast}
open_corners $corners
set_layer_limits

set block [ord::get_db_block]
set trunk_cell sg13g2_buf_16
set trunk_master [[ord::get_db] findMaster $trunk_cell]

# Trunk buffer at a point, in the row that holds it and snapped to its sites.
# A mirrored buffer has its input at the west end and its output to the east.
proc place_trunk_buffer {name x y {mirrored 0}} {
    set block [ord::get_db_block]
    set row ""
    foreach candidate [$block getRows] {
        set box [$candidate getBBox]
        if {[$box yMin] <= $y && $y < [$box yMax] && [$box xMin] <= $x && $x < [$box xMax]} {
            set row $candidate
        }
    }
    if {$row eq ""} {
        fail "no row holds the trunk buffer $name at ([micron $x], [micron $y]) um"
    }
    set box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    set x [expr {min($x, [$box xMax] - [$::trunk_master getWidth])}]
    set x [expr {[$box xMin] + ($x - [$box xMin]) / $site_width * $site_width}]
    set inst [odb::dbInst_create $block $::trunk_master $name]
    set orient [$row getOrient]
    if {$mirrored} {
        set orient [dict get {R0 MY MX R180} $orient]
    }
    $inst setOrient $orient
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus FIRM
    return $inst
}

# A net never takes the name of an instance: the parasitics of such nets were
# lost between the extractor and the timer.
proc new_clock_net {name} {
    if {[[ord::get_db_block] findInst $name] ne "NULL"} {
        fail "the clock net $name would take the name of an instance"
    }
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

# ----------------------------------------------------------------------------
# Column and strips
# ----------------------------------------------------------------------------
set partitions {}
foreach name $partition_instances {
    lappend partitions [$block findInst $name]
}
set column_x0 [[[lindex $partitions 0] getBBox] xMin]
set column_x1 [[[lindex $partitions 0] getBBox] xMax]
set column_middle [expr {($column_x0 + $column_x1) / 2}]

set port [$block findBTerm $clock_port]
set port_net [$port getNet]
set pin_box [[lindex [$port getBPins] 0] getBBox]
set root_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

# The root row must lie in the middle channel, so that the branch to the east
# strip passes between two partitions
set channel_found 0
foreach lower [lrange $partitions 0 end-1] upper [lrange $partitions 1 end] {
    if {[[$lower getBBox] yMax] < $root_y && $root_y < [[$upper getBBox] yMin]} {
        set channel_found 1
    }
}
if {!$channel_found} {
    fail "the clock pin at y = [micron $root_y] um lies in no channel of the column"
}

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------
# Each partition's clock pin gets a feed buffer of the trunk. Every other
# clock pin of the port goes to the tap of its strip.
set partition_pins {}
set west_sinks {}
set east_sinks {}
foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    if {[lsearch $partitions $inst] >= 0} {
        lappend partition_pins $iterm
    } elseif {[lindex [$inst getLocation] 0] < $column_middle} {
        lappend west_sinks $iterm
    } else {
        lappend east_sinks $iterm
    }
}
if {[llength $partition_pins] != [llength $partitions]} {
    fail "[llength $partition_pins] of [llength $partitions] partition clock pins lie on $clock_port"
}

# ----------------------------------------------------------------------------
# Trunk buffers
# ----------------------------------------------------------------------------
# The detailed router drops a trunk wire to Metal2 for a short jog wherever
# the wire runs on through an input pin, while it reaches the pin at a wire's
# end by a plain via stack. Every trunk net is therefore laid out so that each
# of its pins is an end of its shortest rectilinear tree: the lines of a net
# meet at Steiner points off the pins, and a pin that lies between two others
# of its net stands at least three global-routing cells to the side, where a
# stub of its own reaches it.
#
# The partition feeds stand in a column at the east edge of the west strip,
# three sites inside it, clear of the global router's cells that reach into
# the gap. A feed buffer level with each partition's clock pin takes the
# partition off its spine: the router keeps clock nets on Metal4 and Metal5
# only where they reach no clock pin of a register or block. Each spine (one
# driver for the whole column gave 0.31 ns edges at the partitions' pins)
# runs on Metal4 from its driver to the feed of the farthest partition, which
# stands one stub's length west of the column; the nearer feed stays in the
# column and takes a Metal5 stub from the spine. Feeds are mirrored, inputs
# to the west.
#
# The root net runs from the clock pin east on Metal5 to the branch driver in
# the column, whose output continues east through the middle channel to the
# east tap. The two spine drivers stand four rows above and below the pin,
# unmirrored so that their outputs lie over the spines and their inputs meet
# one Metal4 line across the root wire; the west tap stands further west in
# the lower row, reached by a stub of its own.
set row_height [[row_site] getHeight]
set site_width [[row_site] getWidth]
set cell_width [$trunk_master getWidth]
set column_x [expr {$column_x0 - [dbu $strip_gap] - $cell_width - 3 * $site_width}]
set east_x [expr {$column_x1 + [dbu $strip_gap]}]

# Buffers on one net stand four rows apart, two routing cells of the global
# router, and stubs are three routing cells long or more.
set spacing [expr {4 * $row_height}]
set stub [dbu 48.0]

# The supply grid drops from each TopMetal1 strap to every rail through via
# stacks 4 um wide, which fill Metal2 to Metal5 in a column under the strap.
# A trunk pin under or beside such a column gets no straight via stack: the
# router then steps aside on Metal2 or Metal3. Each trunk input, and so each
# trunk line, keeps this clearance from every column.
set strap_clearance [dbu 1.5]
set strap_columns {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                lappend strap_columns [list [$box xMin] [$box xMax]]
            }
        }
    }
}
set strap_columns [lsort -unique $strap_columns]
if {[llength $strap_columns] == 0} {
    fail "the supply grid has no via stacks to keep the trunk pins clear of"
}

proc pin_clear {inst pin} {
    set box [[$inst findITerm $pin] getBBox]
    set x0 [expr {[$box xMin] - $::strap_clearance}]
    set x1 [expr {[$box xMax] + $::strap_clearance}]
    foreach column $::strap_columns {
        if {[lindex $column 0] < $x1 && $x0 < [lindex $column 1]} {
            return 0
        }
    }
    return 1
}

# Moves a trunk buffer along its row
proc move_trunk_buffer {inst x} {
    $inst setPlacementStatus PLACED
    $inst setLocation $x [lindex [$inst getLocation] 1]
    $inst setPlacementStatus FIRM
}

# Moves a placed trunk buffer west, a site at a time, until its input is
# clear of every via column
proc clear_input {inst} {
    set site_width [[row_site] getWidth]
    for {set step 0} {$step < 40} {incr step} {
        if {[pin_clear $inst A]} {
            return [lindex [$inst getLocation] 0]
        }
        move_trunk_buffer $inst [expr {[lindex [$inst getLocation] 0] - $site_width}]
    }
    fail "no place within 40 sites keeps the input of [$inst getName] clear of the supply grid"
}

# The branch driver fixes the column of the near feeds; the far feeds stand a
# stub's length west of it
set branch [place_trunk_buffer clock_branch $column_x $root_y 1]
set column_x [clear_input $branch]
set east_tap [place_trunk_buffer clock_east_tap $east_x $root_y 1]
clear_input $east_tap

# The farthest partition of each spine from the root takes the far feed
set south_far ""
set north_far ""
foreach iterm $partition_pins {
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {$pin_y < $root_y} {
        if {$south_far eq "" || $pin_y < [lindex $south_far 1]} {
            set south_far [list $iterm $pin_y]
        }
    } elseif {$north_far eq "" || $pin_y > [lindex $north_far 1]} {
        set north_far [list $iterm $pin_y]
    }
}

set feeds {}
set feed_nets {}
set far_x [expr {$column_x - $stub}]
foreach iterm $partition_pins {
    set name [[$iterm getInst] getName]
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {$iterm eq [lindex $south_far 0] || $iterm eq [lindex $north_far 0]} {
        set feed [place_trunk_buffer clock_feed_$name $far_x $pin_y 1]
        set far_x [clear_input $feed]
    } else {
        set feed [place_trunk_buffer clock_feed_$name $column_x $pin_y 1]
    }
    lappend feeds $feed
    lappend feed_nets [new_clock_net clock_pin_$name]
}
# Both far feeds stand at the last clear place
foreach feed $feeds {
    if {[lindex [$feed getLocation] 0] < $column_x} {
        move_trunk_buffer $feed $far_x
    }
}

# The spine drivers are unmirrored, so that their outputs span the spine
# line (the far feeds' inputs) and their inputs meet one Metal4 line across
# the root wire, clear of the via columns. The west tap stands further west
# in the lower row, reached by a stub of its own.
set south [place_trunk_buffer clock_south $far_x [expr {$root_y - $spacing}]]
set north [place_trunk_buffer clock_north $far_x [expr {$root_y + $spacing}]]
set line_box [[[lindex $feeds [lsearch $partition_pins [lindex $south_far 0]]] findITerm A] getBBox]
set line_x [expr {([$line_box xMin] + [$line_box xMax]) / 2}]
set driver_found 0
for {set step 0} {$step < 20 && !$driver_found} {incr step} {
    foreach driver [list $south $north] {
        move_trunk_buffer $driver [expr {$far_x - $step * $site_width}]
    }
    set box [[$south findITerm X] getBBox]
    if {[$box xMin] <= $line_x && $line_x <= [$box xMax] && [pin_clear $south A]} {
        set driver_found 1
    }
}
if {!$driver_found} {
    fail "no place of the spine drivers spans the spine line with their inputs clear of the supply grid"
}
set west_tap [place_trunk_buffer clock_west_tap \
    [expr {[lindex [$south getLocation] 0] - [dbu 40.0]}] [expr {$root_y - $spacing}]]
clear_input $west_tap

# Each pin of a trunk net must end a line of its tree. The checks below fail
# the stage if the site grid or the core moves a buffer off that rule.
proc pin_x {inst pin} {
    set box [[$inst findITerm $pin] getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
}
proc covers {inst pin x} {
    set box [[$inst findITerm $pin] getBBox]
    return [expr {[$box xMin] <= $x && $x <= [$box xMax]}]
}
set line_x [pin_x [lindex $feeds [lsearch $partition_pins [lindex $south_far 0]]] A]
foreach driver [list $south $north] {
    if {![covers $driver X $line_x]} {
        fail "the output of [$driver getName] does not span the spine line at [micron $line_x] um"
    }
}
foreach feed $feeds {
    set offset [expr {abs([pin_x $feed A] - $line_x)}]
    if {$offset != 0 && $offset < 2 * $spacing} {
        fail "the stub to [$feed getName] is [micron $offset] um long"
    }
}
set root_line_x [pin_x $south A]
if {[pin_x $north A] != $root_line_x} {
    fail "the inputs of the spine drivers do not share one line"
}
if {[pin_x $branch A] - $root_line_x < 2 * $spacing
        || $root_line_x - [pin_x $west_tap A] < 2 * $spacing} {
    fail "the root net's pins stand too close to its line across the root wire"
}
foreach inst [concat $feeds [list $south $north $branch $west_tap $east_tap]] {
    if {![pin_clear $inst A]} {
        fail "the input of [$inst getName] lies within [micron $strap_clearance] um of the supply grid's via stacks"
    }
}

set south_net [new_clock_net clock_spine_south]
set north_net [new_clock_net clock_spine_north]
set branch_net [new_clock_net clock_east_branch]
set west_net [new_clock_net clock_west_root]
set east_net [new_clock_net clock_east_root]

foreach iterm $west_sinks {
    $iterm disconnect
    $iterm connect $west_net
}
foreach iterm $east_sinks {
    $iterm disconnect
    $iterm connect $east_net
}
foreach iterm $partition_pins feed $feeds feed_net $feed_nets {
    $iterm disconnect
    $iterm connect $feed_net
    [$feed findITerm X] connect $feed_net
    if {[lindex [[$iterm getInst] getLocation] 1] < $root_y} {
        [$feed findITerm A] connect $south_net
    } else {
        [$feed findITerm A] connect $north_net
    }
}
foreach inst [list $south $north $branch $west_tap] {
    [$inst findITerm A] connect $port_net
}
[$south findITerm X] connect $south_net
[$north findITerm X] connect $north_net
[$branch findITerm X] connect $branch_net
[$west_tap findITerm X] connect $west_net
[$east_tap findITerm A] connect $branch_net
[$east_tap findITerm X] connect $east_net
global_connect

detailed_placement

# ----------------------------------------------------------------------------
# Routing rule
# ----------------------------------------------------------------------------
# Double width and spacing. The routing stages keep clock nets on Metal4 and
# Metal5, so the spine runs north and south on Metal4 and the feeds to the
# partitions and the branch run east on Metal5.
set trunk_rule clock_trunk
set trunk_nets [concat [list $port_net $south_net $north_net $branch_net] $feed_nets]
create_ndr -name $trunk_rule -width *2 -spacing *2
foreach net $trunk_nets {
    assign_ndr -ndr $trunk_rule -net [$net getName]
}

# ----------------------------------------------------------------------------
# Tree below the taps
# ----------------------------------------------------------------------------
# The trunk is held, so the builder roots a tree at each tap and balances it
# against the partitions' insertion delay, which it takes from their views.
# Leaves are built to 0.2 ns at the slow corner, and the kit's fanout limit
# of 8 holds on clock nets too.
set trunk_names [lmap net $trunk_nets {$net getName}]
set trunk_cells [concat {clock_south clock_north clock_branch clock_west_tap clock_east_tap} \
    [lmap feed $feeds {$feed getName}]]
set_dont_touch [get_nets $trunk_names]
set_dont_touch [get_cells $trunk_cells]

set leaf_slew 0.20
set cluster_size 8
set_max_transition -clock_path $leaf_slew [all_clocks]
estimate_parasitics -placement

clock_tree_synthesis -sink_clustering_size $cluster_size \
    -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -root_buf sg13g2_buf_16 \
    {*}$cts_tool_options
global_connect
detailed_placement

# The builder may give its own rule to nets into blocks
foreach net $trunk_nets {
    assign_ndr -ndr $trunk_rule -net [$net getName]
}

check_cells
check_supply

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_cts -out_file $::env(STAGE_OUT).cts.rpt

proc is_buffer {inst} {
    set cell [lindex [get_lib_cells -quiet [[$inst getMaster] getName]] 0]
    return [expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
}

# Clock network from the port, through buffers and clock gates
set clock_nets {}
set nets [list $port_net]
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

# Leaves are judged at the registers and clock gates of the top. The
# partitions' pins hang on the trunk and are held to the clock net limit.
set worst_slew 0.0
set worst_pin ""
foreach pin [all_registers -clock_pins] {
    if {[get_name [get_cells -of_objects $pin]] in $partition_instances} {
        continue
    }
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin [get_full_name $pin]
    }
}
set partition_slew 0.0
foreach name $partition_instances {
    set partition_slew [expr {max($partition_slew, [get_property [get_pins $name/$clock_port] slew_max])}]
}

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

set stream [open $::env(STAGE_OUT).rpt w]
puts $stream [format "%-32s %10d" "west tap sinks" [llength $west_sinks]]
puts $stream [format "%-32s %10d" "east tap sinks" [llength $east_sinks]]
puts $stream [format "%-32s %10d" "clock nets" [llength $clock_nets]]
puts $stream [format "%-32s %10d" "clock net fanout, largest" $fanout_max]
puts $stream [format "%-32s %10.3f ns  %s" "clock pin slew, worst corner" $worst_slew $worst_pin]
puts $stream [format "%-32s %10.3f ns" "partition clock pin slew" $partition_slew]
puts $stream [format "%-32s %10d" "clock gates without buffers" $bare_gates]
puts $stream ""
puts $stream [format "%-20s %-16s %10s %10s" instance cell "x (um)" "y (um)"]
foreach name $trunk_cells {
    lassign [[$block findInst $name] getLocation] x y
    puts $stream [format "%-20s %-16s %10.2f %10.2f" $name $trunk_cell [micron $x] [micron $y]]
}

# Arrival at each partition pin and at the taps, with each partition's own
# insertion delay from its view, at the slow corner
puts $stream ""
puts $stream [format "%-24s %12s" "pin" "arrival (ns)"]
foreach pin [concat [lmap inst $partitions {string cat [$inst getName] / $clock_port}] \
                 {clock_west_tap/X clock_east_tap/X}] {
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    puts $stream [format "%-24s %12.3f" $pin $arrival]
}
close $stream

foreach corner $corners {
    report_clock_latency -corner $corner -digits 3 >> $::env(STAGE_OUT).rpt
    report_clock_skew -corner $corner -digits 3 >> $::env(STAGE_OUT).rpt
}
report_checks -path_delay max -group_path_count 5 -fields {slew cap} -digits 3 \
    > $::env(STAGE_OUT).setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap} -digits 3 \
    > $::env(STAGE_OUT).hold.rpt

save_stage

set clock_slew_limit 0.40
if {$fanout_max > $cluster_size || $bare_gates > 0 || $worst_slew > $leaf_slew
        || $partition_slew > $clock_slew_limit} {
    fail "the tree breaks its targets: fanout $fanout_max, $bare_gates bare gates, slew $worst_slew ns, partition pins $partition_slew ns"
}
