# ============================================================================
# picture.tcl : layout picture of a saved stage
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

# Supply wires would cover the cells
set width 2000
if {[info exists ::env(PICTURE_WIDTH)]} {
    set width $::env(PICTURE_WIDTH)
}
save_image -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(IMAGE)
