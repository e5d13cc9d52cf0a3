# ============================================================================
# settings.tcl : fayette_core floorplan, grid and scan settings
# ============================================================================

set level                   top

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The core margin takes the fan-in of the 145 west pins. With 10 um global
# routing left 45 to 227 gcell edges over the adjusted capacity, most along
# the strips' edges, and with 20 um 12 to 23.
set core_margin             20.0

# Each strip is sized from its own cells at 52% and then widened for the
# buses that run north and south along it: at 77 um the west strip left
# 3,374 gcell edges over the adjusted capacity, with vertical demand up to
# 1.35 times the tracks beside the host ingress, and the east strip took
# the partitions' outputs and the slices' hold buffers
set west_strip              145.0
set east_strip              216.0
set strip_utilization       0.52
set strip_gap               20.0
set channel_width           35.0
set placed_utilization_max  0.70

# Fences of the east strip, south to north: the four slices, then the output
# stage, each named by the paths of its cells. A cell takes the fence of its
# longest matching path, and every other cell the west strip.
set east_fences             {{u_crossbar.g_slice[0].u_slice. u_crossbar.valid_delay} {u_crossbar.g_slice[1].u_slice. u_crossbar.} {u_crossbar.g_slice[2].u_slice.} {u_crossbar.g_slice[3].u_slice.} {u_crossbar.u_output.}}

# Partitions, listed south to north. The halo leaves a band of rows along the
# middle of each channel for the repeaters of wires that cross the column.
set macro_masters           {}
set partition_cell          beacon_group
set partition_instances     {u_group0 u_group1 u_group2 u_group3}
set macro_halo              10.0

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set pin_layer               Metal3
set clock_port              clk_core
set clock_pin_layer         Metal5
set clock_pin_size          {2.0 0.40}
set clock_pin_tolerance     10.0
set west_outputs            {host_ready apb_prdata* apb_pready apb_pslverr}

# Channel outputs, on the east edge beside the last slice and the output stage
set output_pins             {dac*}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Fences fill the strips and leave no room for buffers of global placement,
# so repair after it does all the buffering
set placement_buffering     0

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Share of each slew limit kept in hand by design-rule repair, in percent
set top_slew_margin         50

# Hold margin of the paths between the levels, beyond that of every path, in
# ns (Fayette-BSG floorplan, section 12.6)
set level_hold_margin       0.03

# ----------------------------------------------------------------------------
# Stages after placement
# ----------------------------------------------------------------------------
# Corner rules under flow/, and where the diodes before global routing go
set stage_corners           fayette_core/corners.tcl
set diode_sites             partitions

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set supply_pin_layer        TopMetal2
set rail_width              0.44
set strap_width             4.0
set strap_pitch             75.6
set strap_offset            18.9
# The partitions stand 768.18 um apart (733.32 um and a 34.86 um channel),
# which is seven TopMetal2 pitches, so the straps cross every partition at
# the same places, where the partition's TopMetal2 fill leaves them room
set top_strap_width         6.0
set top_strap_pitch         109.74
set top_strap_offset        18.9
# Edge-to-edge space of the VDD and VSS straps in each channel between the
# partitions, which are wider than 5 um and run the die's width: the kit's
# space beside such a line is 5 um (SG13G2 layout rules, TM2.bR)
set channel_strap_spacing   6.0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_chains             {clk_core 4 clk_host 1 clk_apb 1}
