# ============================================================================
# early_place.tcl : first global placement, which orders the scan chains
# ============================================================================

source $::env(FLOW_DIR)/common/open.tcl

open_stage
set_layer_limits

global_placement -density $place_density

save_stage
