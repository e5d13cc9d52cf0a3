# ============================================================================
# cts_repair.tcl : setup and hold repair on the built tree
# ============================================================================

source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/$stage_corners

set corners {slow fast}
open_corners $corners
set_layer_limits
estimate_parasitics -placement

# Port budgets now count from the tree's mean arrival
read_built_constraints

set block [ord::get_db_block]

set_hold_margins

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Setup is repaired with a margin for the routes to come. A small hold
# margin covers the step from estimated to extracted wires.
set setup_margin 0.10
set hold_margin 0.03

set stream [open $::env(STAGE_OUT).rpt w]
puts $stream "Before repair"
corner_figures $corners $stream

repair_design_rules
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement

check_cells
check_supply
check_constraints

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
estimate_parasitics -placement
puts $stream "\nAfter repair"
corner_figures $corners $stream

puts $stream ""
cell_figures $stream
close $stream

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 \
    > $::env(STAGE_OUT).setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3 \
    > $::env(STAGE_OUT).hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $::env(STAGE_OUT).drv.rpt

save_stage
