# ============================================================================
# unparsed_value.settings.tcl : settings line with a unit after the value
# ============================================================================

set level                   partition

# Floorplan
set core_aspect             2.0
set core_aspect_min         1.8
set core_aspect_max         2.2
set core_margin             3.78

# The cases hold the macros and a few cells, so the starting utilization
# is the macros' share of the core
set utilization             0.36
set utilization_tolerance   0.01
set placed_utilization_max  0.62

# Macro rows, listed west to east
set macro_halo              20.0 um
set north_macros            {u_state0 u_message}
set middle_macros           {u_state1}
set middle_orientation      R0
set south_macros            {u_state2 u_schedule}

# Pins
set clock_port              clk_core
set clock_pin_tolerance     10.0
set west_outputs            {}

# Power grid
set supply_pin_layer        TopMetal1

# Scan
set scan_chains             {clk_core 2}
