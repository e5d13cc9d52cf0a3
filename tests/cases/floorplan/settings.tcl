# ============================================================================
# settings.tcl : small partition floorplan that the check cases hold
# ============================================================================

set level                   partition

# Floorplan
set core_width              1720.0
set core_margin             3.78
set utilization             0.52
set utilization_tolerance   0.01
set placed_utilization_max  0.62
set macro_halo              20.0
set north_macros            {u_state0 u_state1}
set south_macros            {u_state2 u_schedule u_message}

# Pins
set clock_port              clk_core
set clock_pin_tolerance     10.0
set west_outputs            {}

# Power grid
set supply_pin_layer        TopMetal1

# Scan
set scan_chains             {clk_core 2}
