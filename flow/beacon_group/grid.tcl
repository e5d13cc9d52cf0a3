# ============================================================================
# grid.tcl : beacon_group supply rails, straps and pins
# ============================================================================

source $::env(FLOW_DIR)/common/open.tcl

open_stage

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
# The macros' array supply joins the core supply
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid: rails and TopMetal1 straps, which are the block's supply pins
# ----------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $supply_pin_layer -width $strap_width \
    -pitch $strap_pitch -offset $strap_offset -spacing [expr {$strap_pitch / 2.0 - $strap_width}]
add_pdn_connect -grid core -layers [list Metal1 $supply_pin_layer]

# ----------------------------------------------------------------------------
# Macro grid: Metal5 across the macros' Metal4 supply pins
# ----------------------------------------------------------------------------
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid macros -layer Metal5 -width $macro_strap_width \
    -pitch $macro_strap_pitch -offset $macro_strap_offset \
    -spacing [expr {$macro_strap_pitch / 2.0 - $macro_strap_width}]
add_pdn_connect -grid macros -layers {Metal4 Metal5}
add_pdn_connect -grid macros -layers [list Metal5 $supply_pin_layer]

pdngen

check_supply -floorplanning

save_stage
