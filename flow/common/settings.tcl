# ============================================================================
# settings.tcl : kit and stage settings of both levels
# ============================================================================

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------
set site                    CoreSite
set thread_count            4

# Routing tracks on the cell grid
set track_pitch_x           0.48
set track_pitch_y           0.42

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_flop               sg13g2_sdfrbp_1
set scan_flop_patterns      {sg13g2_sdfrbp_*}
set plain_flop_patterns     {sg13g2_dfrbp_* sg13g2_dfrbpq_*}
set scan_clock_gate         sg13g2_slgcp_1
set banned_cells            {sg13g2_lgcp_1}
set chain_length_max        1000
set scan_column_width       20.0
set synchronizer_stages     {*.stage1*}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set signal_layer_min        Metal2
set signal_layer_max        Metal5
set layer_adjustments       {Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15}
set place_density           0.60
set port_fanout_max         16

# ----------------------------------------------------------------------------
# Routed ECO
# ----------------------------------------------------------------------------
# Extracted slack below these at any corner, in ns, sends the routed database
# through a round of timing repair and incremental routing
set eco_setup_margin        0.0
set eco_hold_margin         0.0
