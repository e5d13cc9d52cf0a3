# ============================================================================
# global_place.tcl : timing-driven global placement
# ============================================================================

source $::env(FLOW_DIR)/common/open.tcl

open_stage
set_layer_limits

# Buffers that the placer adds belong to no fence. Where fences and blocks
# fill the die they land over a block, and legalization then moves them
# hundreds of microns, so such a level leaves buffering to repair.
set options {}
if {[info exists placement_buffering] && !$placement_buffering} {
    lappend options -keep_resize_below_overflow 0
}
global_placement -timing_driven -routability_driven -density $place_density {*}$options

# Fences have placed their cells. Legalization, repair and the clock tree
# then treat every cell alike, because they would move the buffers that they
# add out of a fence, far from their loads.
release_fences

save_stage
