# ============================================================================
# layout_options.tcl : layout tool options beyond OpenROAD's
# ============================================================================

# Tree builder: skew bounded, so that no skew is spent on data paths
set cts_tool_options        {-max_skew 0.20}

# Setup repair in the routed ECO: only the cells of failing paths change, and
# no cell moves for shorter wires
set eco_repair_tool_options {-few_cells -skip_cell_moves}

# Hold repair in the routed ECO: only the ends that miss the margin get cells
set eco_hold_tool_options   {-hold_missed_only}
