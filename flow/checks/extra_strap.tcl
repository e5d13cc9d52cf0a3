# ============================================================================
# extra_strap.tcl : a bad input for the fill stage's strap-place check
# ============================================================================
# Copies the first TopMetal2 strap of VDD that runs east to west, 20 um
# further north, which puts a strap across the partitions off their strap
# places. The fill stage must refuse the result.

read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer TopMetal2]
set net [$block findNet VDD]
if {$net eq "NULL"} {
    puts "ERROR: no net VDD"
    exit 1
}
set strap ""
foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $layer && [$box getDX] > [$box getDY]} {
            set strap $box
            break
        }
    }
    if {$strap ne ""} {
        break
    }
}
if {$strap eq ""} {
    puts "ERROR: no TopMetal2 strap of VDD that runs east to west"
    exit 1
}
set shift [expr {20 * [$block getDbUnitsPerMicron]}]
set wire [odb::dbSWire_create $net ROUTED]
odb::dbSBox_create $wire $layer [$strap xMin] [expr {[$strap yMin] + $shift}] \
    [$strap xMax] [expr {[$strap yMax] + $shift}] STRIPE
puts "extra_strap: TopMetal2 strap from y [expr {[$strap yMin] / 1000.0}] um copied 20 um north"
write_db $::env(STAGE_OUT).odb
