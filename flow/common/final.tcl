# ============================================================================
# final.tcl : extraction, final figures, netlist and parasitics
# ============================================================================

source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/$stage_corners
source $::env(FLOW_DIR)/common/parasitics.tcl

set corners {slow typical fast}
open_corners $corners

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Supply
# ----------------------------------------------------------------------------
# Every supply pin on its net, a partition's supply pins among them, and each
# net one grid from its supply pins down
check_supply

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
# The views and the hand-off read these files, one a corner
extract_corners $::env(STAGE_OUT) $corners
read_built_constraints

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
set stream [open $::env(STAGE_OUT).rpt w]
puts $stream "Extracted routes, functional mode"
corner_figures $corners $stream
puts $stream ""
cell_figures $stream

set wire_length 0.0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        set wire_length [expr {$wire_length + [micron [[$net getWire] getLength]]}]
    }
}
puts $stream [format "%-24s %12.0f um" "signal wire length" $wire_length]

set worst_slew 0.0
set worst_pin ""
foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin [get_full_name $pin]
    }
}
puts $stream [format "%-24s %12.3f ns  %s" "clock pin slew, slow" $worst_slew $worst_pin]
puts $stream [format "%-24s %12d" "slew violations" [sta::max_slew_violation_count]]
puts $stream [format "%-24s %12d" "load violations" [sta::max_capacitance_violation_count]]
puts $stream [format "%-24s %12d" "fanout violations" [sta::max_fanout_violation_count]]
close $stream

foreach corner $corners {
    report_clock_latency -corner $corner -digits 3 >> $::env(STAGE_OUT).rpt
}
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 \
    > $::env(STAGE_OUT).setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3 \
    > $::env(STAGE_OUT).hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $::env(STAGE_OUT).drv.rpt

# ----------------------------------------------------------------------------
# Hand-off netlist
# ----------------------------------------------------------------------------
write_verilog $::env(STAGE_OUT).v
save_stage
