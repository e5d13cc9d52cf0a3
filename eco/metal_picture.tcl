# ============================================================================
# metal_picture.tcl : the wires of release 1.3's change in the west strip
# ============================================================================

source $::env(FLOW_DIR)/common/settings.tcl
source $::env(FLOW_DIR)/$::env(DESIGN)/settings.tcl

read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach master $macro_masters {
    read_lef $::env(KIT_DIR)/sg13g2_sram/lef/$master.lef
}
foreach lef $::env(EXTRA_LEFS) {
    read_lef $lef
}
read_def $::env(DEF_FILE)

# Only the nets that the change routed or cut keep their wires, and only the
# four spares and the three flops their cells, so that the picture shows the
# new connections over the strip
set block [ord::get_db_block]
set stream [open $::env(METAL_NETS)]
set names [split [string trim [read $stream]] \n]
close $stream
set kept_nets 0
foreach net [$block getNets] {
    if {[$net getName] in $names} {
        incr kept_nets
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set cells {}
foreach item [split [string trim $::env(METAL_CELLS)]] {
    lappend cells $item
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set keep 0
    foreach pattern $cells {
        if {[string match $pattern $name]} {
            set keep 1
        }
    }
    if {!$keep && [[$inst getMaster] getType] ne "BLOCK"} {
        odb::dbInst_destroy $inst
    }
}
foreach fill [$block getFills] {
    odb::dbFill_destroy $fill
}
if {$kept_nets == 0} {
    puts "ERROR: none of the nets in $::env(METAL_NETS) is in $::env(DEF_FILE)"
    exit 1
}

lassign $::env(AREA) x0 y0 x1 y1
save_image -area [list $x0 $y0 $x1 $y1] -width 1600 -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} $::env(IMAGE)
