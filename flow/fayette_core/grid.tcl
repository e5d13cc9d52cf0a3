# ============================================================================
# grid.tcl : fayette_core supply grid joined to the partitions
# ============================================================================

source $::env(FLOW_DIR)/common/open.tcl

open_stage

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid: rails and TopMetal1 straps in the strips, TopMetal2 over the die
# ----------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width \
    -pitch $strap_pitch -offset $strap_offset -spacing [expr {$strap_pitch / 2.0 - $strap_width}]
add_pdn_stripe -grid core -layer TopMetal2 -width $top_strap_width \
    -pitch $top_strap_pitch -offset $top_strap_offset \
    -spacing [expr {$top_strap_pitch / 2.0 - $top_strap_width}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# Partitions: their TopMetal1 pins meet the TopMetal2 straps
# ----------------------------------------------------------------------------
define_pdn_grid -name partitions -macro -cells $partition_cell -voltage_domains CORE
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

pdngen

check_supply -floorplanning

save_stage
