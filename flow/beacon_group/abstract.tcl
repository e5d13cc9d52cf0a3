# ============================================================================
# abstract.tcl : beacon_group LEF and slow-corner timing views
# ============================================================================

source $::env(FLOW_DIR)/common/open.tcl

# The views must not carry the top's port driver into every arc
set ::no_port_drivers 1

open_stage
estimate_parasitics -placement

write_abstract_lef -bloat_occupied_layers $::env(STAGE_OUT).lef
write_timing_model -library_name $::env(DESIGN)_slow -cell_name $::env(DESIGN) $::env(STAGE_OUT)_slow.lib
