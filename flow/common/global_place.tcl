# ============================================================================
# global_place.tcl : timing-driven global placement
# ============================================================================

source $::env(FLOW_DIR)/common/open.tcl

open_stage
set_layer_limits

global_placement -timing_driven -routability_driven -density $place_density

save_stage
