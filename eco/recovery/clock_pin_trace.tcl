# ============================================================================
# clock_pin_trace.tcl : what sets the partition view's clock-pin checks
# ============================================================================

source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/$stage_corners
set_thread_count 1

# The session of the timing view, up to the point where it writes the view
set corner $::env(VIEW_CORNER)
set ::no_port_drivers 1
set ::clock_tree_built 1
read_corners $corner
read_db $::env(STAGE_IN)
read_spef $::env(SPEF_FILE)
read_constraints
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports -quiet {scan_en test_mode}]
unset_path_exceptions -setup -from [all_inputs]
unset_path_exceptions -hold -from [all_inputs]
set_false_path -from [get_ports -quiet {scan_en test_mode}]

# Minimum period: the worst path between the block's own registers and macros
puts "TRACE min_period paths"
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] \
    -group_path_count 5 -endpoint_path_count 1 -unique_paths_to_endpoint -format end -digits 4
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] \
    -fields {slew cap input_pins fanout} -digits 4

# Pulse width: the view asks the port for each sink's own width plus the
# pulse that the tree takes from it, with no reconvergence credit, since the
# upper level's tree is unknown here
puts "TRACE min_pulse_width"
set sta_crpr_enabled 0
report_check_types -min_pulse_width -max_count 12 -digits 4
puts "TRACE min_period cells"
report_check_types -min_period -max_count 4 -digits 4
puts "TRACE end"
