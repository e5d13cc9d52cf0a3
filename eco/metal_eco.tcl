# ============================================================================
# metal_eco.tcl : STATUS.REVISION on the routed top, by wires alone
# ============================================================================
# Release 1.3 ORs the term take & ~access_write & (access_address == 1) into
# the data nets of response_data bits 8, 9 and 12, with release 1.2's spare
# cells. No cell is added, removed, moved or resized. Every wire stays but
# the branch of each old data net that reaches its flop, and the tie wires of
# the spare inputs taken into use, each cut below Metal4. Only the new
# connections are routed, on Metal2 and Metal3, with every other wire held,
# and every shape from Via3 up must equal release 1.2's.
#
# A later revision value runs the same stage on the release before it. The
# environment gives the bits that gain an OR, those whose flop is joined to
# its old data net again, and those whose old data net needs a buffer before
# its OR. The term net of release 1.3 stays and drives the new ORs. The
# defaults are release 1.3's change.

source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/$stage_corners
source $::env(FLOW_DIR)/common/parasitics.tcl

set corners {slow fast}
open_corners $corners

# The router's result depends on the thread count, which is fixed
set_thread_count 8

set clock_layer_min Metal4
set clock_layer_max Metal5
set_layer_limits
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$clock_layer_max

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

proc setting {name default} {
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    return $default
}

set release        [setting METAL_RELEASE 1.3]
set start_release  [setting METAL_START_RELEASE 1.2]
set revision_value [setting REVISION_VALUE 0x13]
set set_bits       [setting REVISION_SET {8 9 12}]
set clear_bits     [setting REVISION_CLEAR {}]
set buffer_bits    [setting REVISION_BUFFER {}]

set step_times {}
set step_start [clock milliseconds]

proc end_step {name} {
    set now [clock milliseconds]
    lappend ::step_times $name [expr {($now - $::step_start) / 1000.0}]
    set ::step_start $now
    puts "metal eco: $name done"
}

# New connections keep to these layers; every layer from Via3 up is held
set new_layers     {Metal2 Metal3}
set changed_layers {Metal1 Via1 Metal2 Via2 Metal3}
set fill_layers    {Metal1 Metal2 Metal3}

# ----------------------------------------------------------------------------
# Start state
# ----------------------------------------------------------------------------
proc cell_states {} {
    set states [dict create]
    foreach inst [$::block getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getOrient] {*}[$inst getLocation]]
    }
    return $states
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

# Layer and box of every shape of a net's wire, a via by its name
proc wire_shapes {net} {
    set shapes {}
    if {[$net getWire] eq "NULL"} {
        return $shapes
    }
    set shape [odb::dbShape]
    set iterator [odb::dbWireShapeItr]
    $iterator begin [$net getWire]
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            set name [expr {$via eq "NULL" ? [[$shape getVia] getName] : [$via getName]}]
            lappend shapes [list via:$name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        } else {
            lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return [lsort $shapes]
}

# Routing layer of a shape, and the cut layer of a via
proc shape_layer {shape} {
    set name [lindex $shape 0]
    if {[string match via:* $name]} {
        set via [$::tech findVia [string range $name 4 end]]
        if {$via eq "NULL"} {
            set via [$::block findVia [string range $name 4 end]]
        }
        foreach box [$via getBoxes] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
                return [$layer getName]
            }
        }
        fail "via $name has no cut"
    }
    return $name
}

proc fill_shapes {} {
    set shapes {}
    foreach fill [$::block getFills] {
        set box [$fill getRect]
        lappend shapes [list [[$fill getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return [lsort $shapes]
}

proc special_shapes {} {
    set shapes {}
    foreach net [$::block getNets] {
        foreach wire [$net getSWires] {
            foreach box [$wire getWires] {
                set layer [expr {[$box isVia] ? "via" : [[$box getTechLayer] getName]}]
                lappend shapes [list [$net getName] $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return [lsort $shapes]
}

set start_cells [cell_states]
set start_pins  [dict create]
set start_wires [dict create]
set start_dont_touch [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    dict set start_pins [$net getName] [net_pins $net]
    dict set start_wires [$net getName] [wire_shapes $net]
}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        dict set start_dont_touch [$inst getName] 1
    }
}
set start_special [special_shapes]
set start_wiring_faults [check_wiring]
set faults {}
set start_fills   [fill_shapes]
end_step "start state"

# ----------------------------------------------------------------------------
# Nets of the change
# ----------------------------------------------------------------------------
# The nets that make the term, or the term net itself, found by their
# function in the start's routed netlist (eco/revision_nets.py)
source $::env(REVISION_NETS)

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        fail "no net $name"
    }
    return $net
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        fail "no cell $name"
    }
    return $inst
}

proc find_iterm {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        fail "[[$inst getMaster] getName] has no pin $pin"
    }
    return $iterm
}

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Nearest pin of a net to a point, and its distance
proc net_distance {net point} {
    set best ""
    foreach iterm [$net getITerms] {
        set gap [distance [pin_centre $iterm] $point]
        if {$best eq "" || $gap < $best} {
            set best $gap
        }
    }
    return $best
}

proc driver_pin {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    fail "net [$net getName] has no driver"
}

set flops [dict create]
foreach bit $set_bits {
    set entry [dict get $revision flops $bit]
    set flop [find_inst [dict get $entry flop]]
    set data_pin [find_iterm $flop D]
    set old_net [$data_pin getNet]
    if {$old_net eq "NULL" || [$old_net getName] ne [dict get $entry data_net]} {
        fail "[dict get $entry flop]/D is not on [dict get $entry data_net]"
    }
    dict set flops $bit [dict create flop $flop pin $data_pin old $old_net \
        driver [driver_pin $old_net] exclusive [dict get $entry exclusive]]
}

# A bit that turns to 0 takes its flop back to the old data net, which is
# the OR's other input, and leaves the OR's output open
set term_net ""
if {[dict exists $revision term_net]} {
    set term_net [find_net [dict get $revision term_net]]
}
set rejoins [dict create]
foreach bit $clear_bits {
    set entry [dict get $revision flops $bit]
    set flop [find_inst [dict get $entry flop]]
    set data_pin [find_iterm $flop D]
    set or_net [$data_pin getNet]
    if {$or_net eq "NULL" || [$or_net getName] ne [dict get $entry data_net]} {
        fail "[dict get $entry flop]/D is not on [dict get $entry data_net]"
    }
    set or_inst [[driver_pin $or_net] getInst]
    set kind [string map {sg13g2_ ""} [[$or_inst getMaster] getName]]
    set pins [expr {$kind eq "mux2_1" ? {A0 S A1} : {A B}}]
    set term_pins [lrange $pins 1 end]
    foreach pin $term_pins {
        if {$term_net eq "" || [[find_iterm $or_inst $pin] getNet] ne $term_net} {
            fail "[$or_inst getName] drives response_data\[$bit\] with $pin off the term net"
        }
    }
    dict set rejoins $bit [dict create pin $data_pin or [$or_inst getName] \
        old [[find_iterm $or_inst [lindex $pins 0]] getNet]]
}

# ----------------------------------------------------------------------------
# Choice of spares
# ----------------------------------------------------------------------------
# The spares of the list, each still on its tie net. The term
# a & ~b is one mux2 (A0 = a, S = b, A1 left on its tie-low). Each OR is a
# mux2 (A0 = old data, S = A1 = term), an or2, or an xor2 where the old data
# net is 0 whenever the term is 1. An xor2_1's output transition at the slow
# corner is about twice that of mux2_1 or or2_1 for the same load (kit
# Liberty), so the wire that it drives counts twice. The set with the least
# wire, counted as distance from pin to pin, is taken. Where the term net
# stands already, each OR counts its distance to that net's nearest pin.
set spare_list $::env(SPARES_FILE)
set stream [open $spare_list]
set spares [dict create]
while {[gets $stream line] >= 0} {
    if {[string match #* $line] || [string match name,* $line] || $line eq ""} {
        continue
    }
    lassign [split $line ,] name master
    set inst [find_inst $name]
    if {[[$inst getMaster] getName] ne $master} {
        fail "$name is [[$inst getMaster] getName], not $master as $spare_list says"
    }
    set free 1
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net ne "NULL" && ![string match ${name}_* [$net getName]]} {
            set free 0
        }
    }
    if {$free && [$inst isDoNotTouch]} {
        dict set spares $name [dict create inst $inst kind [string map {sg13g2_ ""} $master] \
            place [pin_centre [lindex [$inst getITerms] 0]]]
    }
}
close $stream
if {[dict size $spares] == 0} {
    fail "no free spare in $spare_list"
}

proc spare_place {name} {
    set inst [dict get $::spares $name inst]
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Nearest free spares of the given kinds to a point
proc nearest_spares {kinds point count} {
    set found {}
    dict for {name entry} $::spares {
        if {[dict get $entry kind] in $kinds} {
            lappend found [list [distance [spare_place $name] $point] $name]
        }
    }
    return [lmap item [lrange [lsort -index 0 -integer [lsort -index 1 $found]] 0 [expr {$count - 1}]] {lindex $item 1}]
}

set or_kinds_plain     {mux2_1 or2_1}
set or_kinds_exclusive {mux2_1 or2_1 xor2_1}
set candidates 6

# Term: the pair whose nets lie nearest
set term_options {}
if {$term_net ne ""} {
    set term_options [list [list "" "" "" 0]]
}
foreach pair [dict get $revision pairs] {
    lassign $pair a_name b_name
    set a_net [find_net $a_name]
    set b_net [find_net $b_name]
    set anchor [pin_centre [driver_pin $a_net]]
    foreach name [nearest_spares mux2_1 $anchor $candidates] {
        set place [spare_place $name]
        lappend term_options [list $name $a_net $b_net \
            [expr {[net_distance $a_net $place] + [net_distance $b_net $place]}]]
    }
}

# A bit whose old data net has a weak driver far from every OR spare first
# takes the spare buffer nearest that driver, which then drives the long wire
# to the OR in its place
set buffers [dict create]
foreach bit $buffer_bits {
    if {$bit ni $set_bits} {
        fail "bit $bit is buffered but gains no OR"
    }
    set taken [dict values $buffers]
    set found [nearest_spares {buf_1 buf_4} [pin_centre [dict get $flops $bit driver]] [expr {[llength $taken] + 1}]]
    set name [lindex [lmap candidate $found {expr {$candidate in $taken ? [continue] : $candidate}}] 0]
    if {$name eq ""} {
        fail "no free buffer spare for response_data\[$bit\]"
    }
    dict set buffers $bit $name
    dict set flops $bit driver [find_iterm [dict get $spares $name inst] X]
}

set or_options [dict create]
foreach bit $set_bits {
    set flop_place [pin_centre [dict get $flops $bit pin]]
    set driver_place [pin_centre [dict get $flops $bit driver]]
    set kinds [expr {[dict get $flops $bit exclusive] ? $or_kinds_exclusive : $or_kinds_plain}]
    set options {}
    foreach name [nearest_spares $kinds $flop_place $candidates] {
        set place [spare_place $name]
        set weight [expr {[dict get $spares $name kind] eq "xor2_1" ? 2 : 1}]
        lappend options [list $name [expr {[distance $place $driver_place] + $weight * [distance $place $flop_place]}]]
    }
    dict set or_options $bit $options
}

proc term_gap {term_name place} {
    if {$term_name eq ""} {
        return [net_distance $::term_net $place]
    }
    return [distance [spare_place $term_name] $place]
}

# One OR for each bit in turn, each spare used once; ties go to the first
# set of names in order
proc search_ors {term_name a_net b_net names cost bits} {
    if {[llength $bits] == 0} {
        if {$::best eq "" || $cost < [lindex $::best 0]
                || ($cost == [lindex $::best 0] && $names < [lindex $::best 1])} {
            set ::best [list $cost $names $a_net $b_net]
        }
        return
    }
    foreach option [dict get $::or_options [lindex $bits 0]] {
        lassign $option name option_cost
        if {$name in $names} {
            continue
        }
        search_ors $term_name $a_net $b_net [concat $names [list $name]] \
            [expr {$cost + $option_cost + [term_gap $term_name [spare_place $name]]}] [lrange $bits 1 end]
    }
}

set best ""
foreach term $term_options {
    lassign $term term_name a_net b_net term_cost
    set names {}
    if {$term_name ne ""} {
        set names [list $term_name]
    }
    search_ors $term_name $a_net $b_net $names $term_cost $set_bits
}
if {$best eq ""} {
    fail "no set of free spares makes the term and the ORs of bits $set_bits"
}
lassign $best best_cost chosen a_net b_net
if {$term_net eq ""} {
    set term_spare [lindex $chosen 0]
    set chosen [lrange $chosen 1 end]
}
set or_spares [dict create]
foreach bit $set_bits name $chosen {
    dict set or_spares $bit $name
}
dict for {bit name} $buffers {
    puts "metal eco: response_data\[$bit\] buffered by $name"
}
if {$term_net eq ""} {
    puts "metal eco: term $term_spare ([$a_net getName] & ~[$b_net getName]), ORs [join $chosen],\
 [format %.1f [micron $best_cost]] um from pin to pin"
} else {
    puts "metal eco: term [$term_net getName] as it stands, ORs [join $chosen],\
 [format %.1f [micron $best_cost]] um from pin to pin"
}
end_step "choice of spares"

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------
# Metal fill of Metal1 to Metal3 comes out, to be made again by the fill
# step; fill from Metal4 up stays
set fills_removed 0
foreach fill [$block getFills] {
    if {[[$fill getTechLayer] getName] in $fill_layers} {
        odb::dbFill_destroy $fill
        incr fills_removed
    }
}

global_route -start_incremental

set used {}
set tie_nets {}
proc take_spare {name role} {
    set inst [dict get $::spares $name inst]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [string match ${name}_* [$net getName]]} {
            lappend ::tie_nets [$net getName]
        }
    }
    set ::tie_nets [lsort -unique $::tie_nets]
    $inst setDoNotTouch 0
    lappend ::used [list $name $role]
    return $inst
}

proc move_pin {inst pin net} {
    set iterm [find_iterm $inst $pin]
    $iterm disconnect
    $iterm connect $net
}

set new_nets {}
if {$term_net eq ""} {
    set term_net [odb::dbNet_create $block revision_term]
    set term_inst [take_spare $term_spare "term = [$a_net getName] & ~[$b_net getName]"]
    move_pin $term_inst A0 $a_net
    move_pin $term_inst S  $b_net
    move_pin $term_inst X  $term_net
    lappend new_nets $term_net
}

foreach bit $set_bits {
    set name [dict get $or_spares $bit]
    set old_net [dict get $flops $bit old]
    set data_net [odb::dbNet_create $block revision_data_$bit]
    lappend new_nets $data_net
    set source_net $old_net
    if {[dict exists $buffers $bit]} {
        set source_net [odb::dbNet_create $block revision_buffer_$bit]
        lappend new_nets $source_net
        set buffer [take_spare [dict get $buffers $bit] "response_data\[$bit\]: buffer of [$old_net getName]"]
        move_pin $buffer A $old_net
        move_pin $buffer X $source_net
    }
    set inst [take_spare $name "response_data\[$bit\] = [$old_net getName] | term"]
    switch -- [dict get $spares $name kind] {
        mux2_1 {
            move_pin $inst A0 $source_net
            move_pin $inst S  $term_net
            move_pin $inst A1 $term_net
            move_pin $inst X  $data_net
        }
        default {
            move_pin $inst A $source_net
            move_pin $inst B $term_net
            move_pin $inst X $data_net
        }
    }
    set data_pin [dict get $flops $bit pin]
    $data_pin disconnect
    $data_pin connect $data_net
}

set rejoined {}
foreach bit $clear_bits {
    set data_pin [dict get $rejoins $bit pin]
    set old_net [dict get $rejoins $bit old]
    $data_pin disconnect
    $data_pin connect $old_net
    lappend rejoined [list $bit [dict get $rejoins $bit or] [$old_net getName]]
}
end_step "connections"

# ----------------------------------------------------------------------------
# Branches cut
# ----------------------------------------------------------------------------
# Each net that lost a pin loses the branch to it, below Metal4, as read from
# the start's DEF, whose routing of the net must equal the database's
proc pin_boxes {net pins} {
    set result {}
    foreach pin $pins {
        set boxes {}
        set slash [string last / $pin]
        set inst [find_inst [string range $pin 0 [expr {$slash - 1}]]]
        set iterm [find_iterm $inst [string range $pin [expr {$slash + 1}] end]]
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL"} {
                    continue
                }
                set rect [odb::Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                [$inst getTransform] apply $rect
                lappend boxes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
            }
        }
        lappend result $boxes
    }
    return $result
}

set cut_request [dict create]
set touched {}
set cut_only {}
foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $start_pins $name]} {
        continue
    }
    set before [dict get $start_pins $name]
    set after [net_pins $net]
    if {$before eq $after} {
        continue
    }
    # The tie wire of a spare taken into use runs over the pins that leave
    # it, so it is cut whole and the pins that stay tied are routed anew
    set whole [expr {[lsearch -exact $tie_nets $name] >= 0}]
    set gained [llength [lmap pin $after {expr {$pin in $before ? [continue] : $pin}}]]
    if {$gained > 0 || ($whole && [llength $after] > 1)} {
        lappend touched $net
    } else {
        lappend cut_only $net
    }
    set lost [lmap pin $before {expr {$pin in $after ? [continue] : $pin}}]
    if {[llength $lost] == 0 || [$net getWire] eq "NULL"} {
        continue
    }
    set kept [lmap pin $before {expr {$pin in $after ? $pin : [continue]}}]
    dict set cut_request $name [dict create lost [pin_boxes $net $lost] kept [pin_boxes $net $kept] whole $whole]
}

proc json_list {items} {
    return "\[[join $items ,]\]"
}

proc json_pins {pins} {
    return [json_list [lmap boxes $pins {json_list [lmap box $boxes {format {["%s",%s]} [lindex $box 0] [join [lrange $box 1 end] ,]}]}]]
}

set request_file $::env(STAGE_OUT).cut_request.json
set stream [open $request_file w]
set entries {}
dict for {name pins} $cut_request {
    set lost [json_pins [dict get $pins lost]]
    set kept [json_pins [dict get $pins kept]]
    set whole [expr {[dict get $pins whole] ? "true" : "false"}]
    lappend entries "\"[string map {\\ \\\\} $name]\": {\"lost\": $lost, \"kept\": $kept, \"whole\": $whole}"
}
puts $stream "{\"def\": \"$::env(START_DEF)\", \"lef\": \"$::env(PLATFORM_DIR)/lef/sg13g2_tech.lef\", \"nets\": {[join $entries ,]}}"
close $stream

set cut_file $::env(STAGE_OUT).cut.tcl
if {[catch {exec $::env(PYTHON) $::env(ECO_SCRIPTS)/cut_branches.py $request_file $cut_file} output]} {
    fail "cutting the branches failed:\n$output"
}
puts $output
source $cut_file

proc encode {net elements} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    if {[llength $elements] == 0} {
        return
    }
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    foreach element $elements {
        set layer [$::tech findLayer [dict get $element layer]]
        $encoder newPath $layer ROUTED
        foreach point [dict get $element points] {
            $encoder addPoint {*}$point
        }
        set rect [dict get $element rect]
        if {$rect ne ""} {
            $encoder addRect {*}$rect
        }
        set name [dict get $element via]
        if {$name ne ""} {
            set via [$::tech findVia $name]
            if {$via ne "NULL"} {
                $encoder addTechVia $via
            } else {
                set via [$::block findVia $name]
                if {$via eq "NULL"} {
                    fail "no via $name"
                }
                $encoder addVia $via
            }
        }
    }
    $encoder end
}

set cut_elements 0
set cut_summary {}
dict for {name entry} $cuts {
    set net [find_net $name]
    set elements [dict get $entry elements]
    set cut [dict get $entry cut]
    encode $net $elements
    if {[wire_shapes $net] ne [dict get $start_wires $name]} {
        fail "the DEF's routing of $name differs from the database's"
    }
    set kept {}
    set index 0
    foreach element $elements {
        if {$index ni $cut} {
            lappend kept $element
        }
        incr index
    }
    encode $net $kept
    incr cut_elements [llength $cut]
    lappend cut_summary [list $name [llength $cut] [llength $elements]]
}
end_step "branches cut"

# ----------------------------------------------------------------------------
# Routes of the new connections
# ----------------------------------------------------------------------------
# Nets that only lost pins are whole after the cut and are held with the rest
set routed_nets [lsort -unique [concat $touched $new_nets]]
set pre_route [dict create]
foreach net [concat $routed_nets $cut_only] {
    dict set pre_route [$net getName] [wire_shapes $net]
}
set_net_routing -layers [lindex $new_layers 0]-[lindex $new_layers end] $routed_nets
global_route -end_incremental

# Every other net is held for the detailed route
set held_nets {}
foreach net [$block getNets] {
    if {$net ni $routed_nets && ![$net isSpecial]} {
        $net setSpecial
        lappend held_nets $net
    }
}

set drc_report $::env(STAGE_OUT).drc.rpt
detailed_route -output_drc $drc_report -verbose 1 -no_timing -bridge_antennas
set violations [router_violations $drc_report]
set antenna_violations [check_antennas]
foreach net $held_nets {
    $net clearSpecial
}
end_step "detailed route"

set check_report $::env(STAGE_OUT).check_drc.rpt
drt::check_drc -output_file $check_report
set violations [expr {$violations + [router_violations $check_report]}]
set wiring_faults [check_wiring]
if {$wiring_faults > $start_wiring_faults} {
    lappend faults "$wiring_faults wiring faults, $start_wiring_faults in release $start_release"
}
end_step "checks"

# ----------------------------------------------------------------------------
# What may and may not have changed
# ----------------------------------------------------------------------------
set end_cells [cell_states]
dict for {name state} $start_cells {
    if {![dict exists $end_cells $name]} {
        lappend faults "cell $name removed"
    } elseif {[dict get $end_cells $name] ne $state} {
        lappend faults "cell $name moved or resized: $state -> [dict get $end_cells $name]"
    }
}
dict for {name state} $end_cells {
    if {![dict exists $start_cells $name]} {
        lappend faults "cell $name added"
    }
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set held [dict exists $start_dont_touch $name]
    set spare_used [expr {[lsearch -index 0 $used $name] >= 0}]
    if {$held != [$inst isDoNotTouch] && !($spare_used && ![$inst isDoNotTouch])} {
        lappend faults "dont_touch of $name changed"
    }
}

set routed_names [lmap net $routed_nets {$net getName}]
set cut_names [lmap net $cut_only {$net getName}]
set rerouted {}
set kept_shapes_lost 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set shapes [wire_shapes $net]
    if {![dict exists $start_wires $name]} {
        continue
    }
    set start [dict get $start_wires $name]
    if {$name in $cut_names} {
        if {$shapes ne [dict get $pre_route $name]} {
            lappend faults "wire of $name changed after its cut"
        }
        lappend rerouted $name
        continue
    }
    if {$name ni $routed_names} {
        if {$shapes ne $start} {
            set gone [lmap shape $start {expr {$shape in $shapes ? [continue] : $shape}}]
            set new [lmap shape $shapes {expr {$shape in $start ? [continue] : $shape}}]
            lappend faults "wire of $name changed, which the change does not touch:\
                without [lrange $gone 0 3], with [lrange $new 0 3]"
        }
        continue
    }
    lappend rerouted $name
}

# Every shape of a routed net on a held layer equals the start's, and every
# shape that the cut left stands
foreach net [concat $routed_nets $cut_only] {
    set name [$net getName]
    set shapes [wire_shapes $net]
    set start [expr {[dict exists $start_wires $name] ? [dict get $start_wires $name] : {}}]
    set held_start [lmap shape $start {expr {[shape_layer $shape] in $changed_layers ? [continue] : $shape}}]
    set held_end [lmap shape $shapes {expr {[shape_layer $shape] in $changed_layers ? [continue] : $shape}}]
    if {$held_start ne $held_end} {
        lappend faults "$name has wire from Via3 up that differs from release $start_release's"
    }
}
# An old data net that regains its flop has the new pin beside its driver,
# inside its own global route. The router then routes that net anew and may
# move its wire below Via3, which is listed, not failed.
set rejoined_nets [lmap item $rejoined {lindex $item 2}]
set moved [dict create]
foreach net $routed_nets {
    set name [$net getName]
    set shapes [dict create]
    foreach shape [wire_shapes $net] {
        dict set shapes $shape 1
    }
    foreach shape [dict get $pre_route $name] {
        if {[dict exists $shapes $shape]} {
            continue
        }
        if {$name in $rejoined_nets && [shape_layer $shape] in $changed_layers} {
            dict lappend moved $name $shape
            continue
        }
        lappend faults "$name lost wire that the cut left: $shape"
        break
    }
}
if {[special_shapes] ne $start_special} {
    lappend faults "supply wiring changed"
}
set held_fills_start [lmap shape $start_fills {expr {[lindex $shape 0] in $fill_layers ? [continue] : $shape}}]
if {[fill_shapes] ne $held_fills_start} {
    lappend faults "fill from Metal4 up changed"
}
end_step "comparison with release $start_release"

# ----------------------------------------------------------------------------
# New wire and its slew
# ----------------------------------------------------------------------------
proc shape_length {shape} {
    lassign $shape layer x0 y0 x1 y1
    set dx [expr {$x1 - $x0}]
    set dy [expr {$y1 - $y0}]
    return [expr {max($dx, $dy) - min($dx, $dy)}]
}

set layer_added   [dict create]
set layer_removed [dict create]
set net_figures {}
foreach net [concat $routed_nets $cut_only] {
    set name [$net getName]
    set start [expr {[dict exists $start_wires $name] ? [dict get $start_wires $name] : {}}]
    set end [wire_shapes $net]
    set added 0
    foreach shape $end {
        if {$shape ni $start && ![string match via:* [lindex $shape 0]]} {
            dict incr layer_added [lindex $shape 0] [shape_length $shape]
            incr added [shape_length $shape]
        }
    }
    set removed 0
    foreach shape $start {
        if {$shape ni $end && ![string match via:* [lindex $shape 0]]} {
            dict incr layer_removed [lindex $shape 0] [shape_length $shape]
            incr removed [shape_length $shape]
        }
    }
    lappend net_figures [list $name $added $removed]
}

extract_corners $::env(STAGE_OUT) $corners
read_built_constraints
set slews [dict create]
foreach net [concat $routed_nets $cut_only] {
    set worst 0.0
    foreach iterm [$net getITerms] {
        set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        if {$pin ne ""} {
            set slew [get_property $pin slew_max]
            if {$slew ne "" && $slew > $worst} {
                set worst $slew
            }
        }
    }
    dict set slews [$net getName] $worst
}
# Every flop of the field that the start lists, changed or not
set slack_bits [lsort -integer [dict keys [dict get $revision flops]]]
set flop_slack [dict create]
foreach bit $slack_bits {
    set pin [get_pins [dict get $revision flops $bit flop]/D]
    dict set flop_slack $bit [list [get_property $pin slack_max] [get_property $pin slack_min]]
}
foreach corner $corners {
    file delete $::env(STAGE_OUT)_$corner.spef
}
end_step "extraction"

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set stream [open $::env(STAGE_OUT).spares_used.csv w]
puts $stream "# fayette_core spare cells taken into use by release $release, generated by the metal-only stage (eco/metal_eco.tcl)"
puts $stream "name,master,x_um,y_um,role"
foreach item $used {
    lassign $item name role
    set inst [dict get $spares $name inst]
    lassign [$inst getLocation] x y
    puts $stream [format "%s,%s,%.2f,%.2f,%s" $name [[$inst getMaster] getName] [micron $x] [micron $y] $role]
}
close $stream

set stream [open $::env(STAGE_OUT).spares_left.csv w]
puts $stream "# fayette_core spare cells left after release $release, generated by the metal-only stage (eco/metal_eco.tcl)"
puts $stream "name,master,x_um,y_um,orient"
set left_counts [dict create]
foreach name [lsort -dictionary [dict keys $spares]] {
    if {[lsearch -index 0 $used $name] >= 0} {
        continue
    }
    set inst [dict get $spares $name inst]
    lassign [$inst getLocation] x y
    dict incr left_counts [[$inst getMaster] getName]
    puts $stream [format "%s,%s,%.2f,%.2f,%s" $name [[$inst getMaster] getName] [micron $x] [micron $y] [$inst getOrient]]
}
close $stream

set stream [open $::env(STAGE_OUT).rpt w]
puts $stream "Metal-only change of release $release: STATUS.REVISION = $revision_value"
puts $stream ""
puts $stream [format "%-36s %10d" "cells added, removed, moved, resized" 0]
puts $stream [format "%-36s %10d" "spare cells taken into use" [llength $used]]
puts $stream [format "%-36s %10d" "nets routed again or new" [llength $routed_nets]]
puts $stream [format "%-36s %10d" "nets only cut" [llength $cut_only]]
puts $stream [format "%-36s %10d" "wire elements cut" $cut_elements]
puts $stream [format "%-36s %10d" "fill shapes of Metal1-Metal3 removed" $fills_removed]
puts $stream [format "%-36s %10d" "router violations" $violations]
puts $stream [format "%-36s %10d" "antenna violations" $antenna_violations]
puts $stream [format "%-36s %10d" "wiring faults" $wiring_faults]
puts $stream [format "%-36s %10d" "wiring faults in release $start_release" $start_wiring_faults]
puts $stream [format "%-36s %10d" "differences from release $start_release" [llength $faults]]
puts $stream ""
puts $stream "Spares used"
foreach item $used {
    lassign $item name role
    set inst [dict get $spares $name inst]
    lassign [$inst getLocation] x y
    puts $stream [format "  %-20s %-14s %9.2f %9.2f  %s" $name [[$inst getMaster] getName] [micron $x] [micron $y] $role]
}
if {[llength $rejoined] > 0} {
    puts $stream ""
    puts $stream "Flops joined to their old data nets again (OR output left open)"
    foreach item $rejoined {
        lassign $item bit name old
        puts $stream [format "  response_data\[%s\] %-20s %s" $bit $name $old]
    }
    puts $stream ""
    puts $stream "Wire of those nets that the router moved, below Via3"
    dict for {name shapes} $moved {
        foreach shape $shapes {
            puts $stream "  $name $shape"
        }
    }
}
puts $stream ""
puts $stream "Spares left by kind"
dict for {master count} $left_counts {
    puts $stream [format "  %-20s %4d" $master $count]
}
puts $stream ""
puts $stream "Branches cut (elements cut of elements)"
foreach item $cut_summary {
    puts $stream [format "  %-36s %4d of %4d" {*}$item]
}
puts $stream ""
puts $stream "Nets routed: new and removed wire, worst slew at the slow corner"
foreach item $net_figures {
    lassign $item name added removed
    puts $stream [format "  %-36s %9.2f um %9.2f um %7.3f ns" $name [micron $added] [micron $removed] [dict get $slews $name]]
}
puts $stream ""
puts $stream "Wire per layer: added, removed"
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
    set added [expr {[dict exists $layer_added $layer] ? [dict get $layer_added $layer] : 0}]
    set removed [expr {[dict exists $layer_removed $layer] ? [dict get $layer_removed $layer] : 0}]
    puts $stream [format "  %-12s %10.2f um %10.2f um" $layer [micron $added] [micron $removed]]
}
puts $stream ""
puts $stream "Slack at the data pins of the field's flops (setup slow, hold fast, ns)"
foreach bit $slack_bits {
    puts $stream [format "  response_data\[%s\] %8.3f %8.3f" $bit {*}[dict get $flop_slack $bit]]
}
puts $stream ""
puts $stream "Step times"
foreach {name seconds} $step_times {
    puts $stream [format "  %-30s %10.1f s" $name $seconds]
}
if {[llength $faults] > 0} {
    puts $stream ""
    puts $stream "Differences from release $start_release"
    foreach fault $faults {
        puts $stream "  $fault"
    }
}
close $stream

if {[llength $faults] > 0} {
    fail "the change differs from release $start_release where it must not:\n[join [lrange $faults 0 20] \n]"
}
if {$violations > 0 || $antenna_violations > 0} {
    fail "the routes hold $violations router violations and $antenna_violations antenna violations"
}
save_stage

# Nets that the change routed or cut, for the fill step's slew check
set stream [open $::env(STAGE_OUT).nets w]
foreach net [concat $routed_nets $cut_only] {
    puts $stream [$net getName]
}
close $stream
