# ============================================================================
# place_seed.tcl : registers and clock gates where release 1.2 placed them
# ============================================================================

source $::env(FLOW_DIR)/common/open.tcl

open_stage
source $::env(CLOCK_CLONE)
set block [ord::get_db_block]
set db [ord::get_db]

# The outline is the released one
set core [$block getCoreArea]
set core_size [list [micron [expr {[$core xMax] - [$core xMin]}]] [micron [expr {[$core yMax] - [$core yMin]}]]]
foreach have $core_size want $clone_core_size {
    if {abs($have - $want) > 0.001} {
        fail "the core is $core_size um, the released one $clone_core_size um"
    }
}

# A register of the released partition keeps its place and orientation, so
# that the clock network copied after placement reaches it as it did there.
# Registers that the patch renamed or added are placed freely. Sizes stay
# the netlist's: the scan stitch takes the scan flop of one size alone, and
# repair sizes them later as it did in release 1.2.
set seeded 0
set resized 0
foreach entry $clone_registers {
    lassign $entry name master x y orient
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        continue
    }
    if {[[$inst getMaster] getName] ne $master} {
        incr resized
    }
    $inst setOrient $orient
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM
    incr seeded
}

# Every pin on its released shape
set pins 0
foreach entry $clone_pins {
    lassign $entry name layer x0 y0 x1 y1
    place_pin -pin_name $name -layer $layer -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
        -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
    incr pins
}

set stream [open $::env(STAGE_OUT).rpt w]
puts $stream [format "%-32s %10d" "registers and gates seeded" $seeded]
puts $stream [format "%-32s %10d" "of them sized up in release 1.2" $resized]
puts $stream [format "%-32s %10d" "released registers and gates" [llength $clone_registers]]
puts $stream [format "%-32s %10d" "pins placed as released" $pins]
close $stream

save_stage
