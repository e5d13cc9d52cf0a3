# ============================================================================
# layout_options.tcl : layout tool options beyond OpenROAD's
# ============================================================================

# Tree builder: skew bounded, so that no skew is spent on data paths
set cts_tool_options {-max_skew 0.20}
