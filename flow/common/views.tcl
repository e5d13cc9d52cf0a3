# ============================================================================
# views.tcl : abstract and timing view of a routed block, one corner
# ============================================================================

source $::env(FLOW_DIR)/common/open.tcl

# The top's corner rules add its partition's views to each corner
source $::env(FLOW_DIR)/$stage_corners

# One corner alone in the session: with several loaded, every view takes the
# slow corner's clock-to-output and hides hold misses at the top.
set corner $::env(VIEW_CORNER)

# The top's port driver must not enter every arc of the view
set ::no_port_drivers 1
set ::clock_tree_built 1

if {$corner eq "abstract"} {
    read_corners slow
    read_db $::env(STAGE_IN)
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_FILE)
    exit
}

read_corners $corner
read_db $::env(STAGE_IN)
read_spef $::env(SPEF_PREFIX)_$corner.spef
read_constraints
set_propagated_clock [all_clocks]

write_timing_model -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN) $::env(VIEW_FILE)
