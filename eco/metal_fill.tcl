# ============================================================================
# metal_fill.tcl : fill of Metal1 to Metal3 after the metal-only change
# ============================================================================
# Release 1.1's fill stage (flow/common/fill.tcl) runs as it stands, with its
# keep-outs, on the metal-only change's database, whose fill from Metal4 up
# is release 1.2's. Its fill command is taken over here: it fills Metal1 to
# Metal3 alone, from the fill stage's rules for those layers, fails if a net
# that the change routed is slower than the fill stage's bound, whose
# keep-out would reach a held layer, and fails if any fill from Metal4 up
# changes.

set metal_fill_layers {Metal1 Metal2 Metal3}

proc metal_fill_shapes {} {
    set shapes {}
    foreach fill [[ord::get_db_block] getFills] {
        set box [$fill getRect]
        lappend shapes [list [[$fill getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return [lsort $shapes]
}

rename density_fill stage_density_fill
proc density_fill {args} {
    set stream [open $::env(METAL_NETS)]
    set changed [split [string trim [read $stream]] \n]
    close $stream
    if {[llength $changed] == 0} {
        fail "$::env(METAL_NETS) names no net"
    }
    set slow {}
    foreach name $changed {
        if {[$::block findNet $name] eq "NULL"} {
            fail "$::env(METAL_NETS) names $name, which the database lacks"
        }
        if {[dict exists $::slow_nets $name]} {
            lappend slow $name
        }
    }
    if {[llength $slow] > 0} {
        fail "changed nets over the fill stage's $::slew_watch ns slew bound, whose keep-out reaches Metal4: $slow"
    }
    puts "metal fill: [llength $changed] changed nets, none over $::slew_watch ns"

    set before [metal_fill_shapes]
    foreach shape $before {
        if {[lindex $shape 0] in $::metal_fill_layers} {
            fail "fill of [lindex $shape 0] is still in the database"
        }
    }
    stage_density_fill -rules $::env(METAL_FILL_RULES)
    set after [metal_fill_shapes]
    set held [lmap shape $after {expr {[lindex $shape 0] in $::metal_fill_layers ? [continue] : $shape}}]
    if {$held ne $before} {
        fail "the fill of the layers from Metal4 up changed"
    }
    puts "metal fill: [expr {[llength $after] - [llength $before]}] shapes on $::metal_fill_layers,\
 [llength $before] from Metal4 up unchanged"
}

source $::env(FLOW_DIR)/common/fill.tcl
