# ============================================================================
# settings.tcl : beacon_group floorplan, grid and scan settings
# ============================================================================

set level                   partition

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set core_aspect             2.0
set core_aspect_min         1.8
set core_aspect_max         2.2
set core_margin             3.78
set utilization             0.52
set utilization_tolerance   0.01
set placed_utilization_max  0.62

# Macro rows, listed west to east. The message macro shares the north band
# with word 0, whose code phase gives the message address. Word 1 faces the
# south band with word 2, because its phase step takes word 2's acceleration.
set macro_masters           {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set macro_halo              20.0
set north_macros            {g_state*0*.u_sram.* u_message_sram.*}
set middle_macros           {g_state*1*.u_sram.*}
set middle_orientation      R0
set south_macros            {g_state*2*.u_sram.* u_schedule_sram.*}

# Units of the data flow, west to east, for the placement report
set data_flow_units         {u_sequencer u_stepper u_chip_generator u_interpolator u_rotator u_gain u_accumulators}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set pin_layer               Metal3
set clock_port              clk_core
set clock_pin_layer         Metal5
set clock_pin_size          {2.0 0.40}
set clock_pin_tolerance     10.0
set west_outputs            {}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set supply_pin_layer        TopMetal1
set rail_width              0.44
set strap_width             4.0
set strap_pitch             75.6
set strap_offset            18.9
set macro_strap_width       2.0
set macro_strap_pitch       20.0
set macro_strap_offset      4.0

# The top's TopMetal2 straps as they cross every partition: the centre of
# the first from the partition's origin, the distance between centres and
# their width. The partition's own TopMetal2 fill keeps out of them, and the
# top's fill stage fails if its straps are elsewhere.
set upper_strap_layer       TopMetal2
set upper_strap_offset      18.9
set upper_strap_spacing     54.87
set upper_strap_width       6.0
set upper_strap_clearance   3.5

# ----------------------------------------------------------------------------
# Stages after placement
# ----------------------------------------------------------------------------
# Corner rules under flow/, and where the diodes before global routing go
set stage_corners           common/corners.tcl
set diode_sites             ports

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_chains             {clk_core 4}
