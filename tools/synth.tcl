# ============================================================================
# synth.tcl : gatesyn synthesis of one level
# ============================================================================

# Words: level, output folder, SDC, black boxes, then the RTL files
lassign $argv level out_dir sdc_file boxes
set sources [lrange $argv 4 end]
file mkdir $out_dir

set_thread_count 4

# ============================================================================
# Libraries
# ============================================================================
set kit     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner  slow_1p08V_125C
set macros  {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}

# The standard cells come first, because the first library sets the units
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_$corner.lib
}

# Wires from the technology, never from the library's wire load model
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# lgcp_1 has no test enable. Scan flops and hold delay cells belong to layout.
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_sdf* sg13g2_dl*}

# ============================================================================
# Registers
# ============================================================================
# Registers keep their names and are never merged, so that the netlist can be
# compared with the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ============================================================================
# Hierarchy
# ============================================================================
# The top keeps the crossbar's units, so that their cells carry the unit's
# path and the floorplan can fence each slice beside its partition. The
# partition is built flat.
set kept_modules [dict get {
    beacon_group {}
    fayette_core {sum_crossbar crossbar_slice crossbar_output}
} $level]
if {[llength $kept_modules]} {
    set_keep_hierarchy {*}$kept_modules
}

# ============================================================================
# Design
# ============================================================================
set read_options [list -top $level]
foreach box $boxes {
    lappend read_options -blackbox $box
}
read_rtl {*}$read_options {*}$sources

# The constraints source the sign-off port-budget procedures from their own folder
read_sdc -read_dir /opt/signoff $sdc_file

# Clock gates that the RTL places stay, even those that are always enabled.
# The gate cell is u_cell inside the clock_gate wrapper.
set gates {}
foreach cell [get_cells -quiet -hierarchical *u_cell] {
    if {[get_property $cell ref_name] eq "sg13g2_slgcp_1"} {
        lappend gates $cell
    }
}
if {[llength $gates]} {
    set_dont_touch $gates
}

# The estimate counts the 10% late derate of the constraints, which it does
# not read from them, and aims at 95% of the period to leave room for scan,
# the clock tree and the transition limits.
set_layout_estimate -figures {derate 0.1 aim 0.95}

synthesize -stages $out_dir/stages

# ============================================================================
# Results
# ============================================================================
# One flat module, whose made-up names begin with the path of their kept module
if {[llength $kept_modules]} {
    write_netlist -flat -paths $out_dir/$level.v
} else {
    write_netlist $out_dir/$level.v
}
report_results    > $out_dir/results.rpt
report_cell_usage > $out_dir/cell_usage.rpt
report_checks -path_count 20 > $out_dir/setup.rpt

# Constraints as read, beside the netlist
file mkdir $out_dir/constraints
foreach constraint [glob [file dirname $sdc_file]/*.sdc] {
    file copy -force $constraint $out_dir/constraints
}

# Cell counts; buffers and ties are left to layout, so they are counted apart
set counts [dict create cells 0 logic_cells 0 buffers 0 ties 0 flops 0 clock_gates 0 macros 0]
set area 0.0
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} {
        continue
    }
    set master [get_property $cell ref_name]
    set cell_area [get_property $cell area]
    dict incr counts cells
    if {$cell_area eq ""} {
        # A black box has no area until its own layout exists
        dict incr counts macros
        continue
    }
    set area [expr {$area + $cell_area}]
    if {[get_property $cell is_macro]} {
        dict incr counts macros
    } elseif {[get_property $cell is_buffer]} {
        dict incr counts buffers
    } elseif {[string match sg13g2_tie* $master]} {
        dict incr counts ties
    } else {
        dict incr counts logic_cells
    }
    if {[string match sg13g2_*df* $master]} {
        dict incr counts flops
    }
    if {[string match sg13g2_*lgcp* $master]} {
        dict incr counts clock_gates
    }
}

# Worst setup slack of each clock, by ideal clocks and estimated wires
set report [open $out_dir/cells.rpt w]
puts $report [format "%-28s %s" level $level]
dict for {name value} $counts {
    puts $report [format "%-28s %d" $name $value]
}
puts $report [format "%-28s %.1f" area_um2 $area]
foreach clock [all_clocks] {
    set name [get_name $clock]
    report_checks -to $clock -format end > $out_dir/setup_$name.rpt
    set slack none
    set found [open $out_dir/setup_$name.rpt]
    regexp {slack (-?[0-9.]+)} [read $found] -> slack
    close $found
    puts $report [format "%-28s %s" "setup_slack_${name}_ns" $slack]
}
close $report
