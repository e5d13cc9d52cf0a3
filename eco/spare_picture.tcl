# ============================================================================
# spare_picture.tcl : places of the spare cells and ECO gates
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

# Only the macros, the spare cells with their ties and the ECO's gates stay
# in this session's copy, so that the picture shows where they stand
set kept 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        continue
    }
    if {[string match spare_* $name] || [string match eco_* $name]} {
        incr kept
        continue
    }
    odb::dbInst_destroy $inst
}
if {$kept == 0} {
    puts "ERROR: no spare cell or ECO gate in $::env(DEF_FILE)"
    exit 1
}

save_image -width 2000 -display_option {Nets/Signal false} -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} -display_option {Nets/Clock false} $::env(IMAGE)
