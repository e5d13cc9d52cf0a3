# ============================================================================
# resize.tcl : port buffers and design-rule repair after placement
# ============================================================================

source $::env(FLOW_DIR)/common/open.tcl

open_stage
set_layer_limits
estimate_parasitics -placement

buffer_ports
repair_design

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set port_net [[$block findBTerm scan_en] getNet]
set port_loads [llength [$port_net getITerms]]
if {$port_loads > $port_fanout_max} {
    fail "scan_en drives $port_loads pins with no buffer tree"
}

# Buffers of the tree, counted from the port
set tree 0
set nets [list $port_net]
while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set cell [get_lib_cells -quiet [[$inst getMaster] getName]]
            if {[$iterm isInputSignal] && $cell ne ""
                    && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
                incr tree
                lappend next [[$inst getFirstOutput] getNet]
            }
        }
    }
    set nets $next
}
puts "scan_en tree: $tree buffers, $port_loads pins on the port"

set stray {}
foreach inst [$block getInsts] {
    set enable [$inst findITerm SCE]
    if {$enable ne "NULL" && [driving_port [$enable getNet]] ne "scan_en"} {
        lappend stray [$inst getName]
    }
}
if {[llength $stray] > 0} {
    fail "[llength $stray] scan enables do not reach scan_en: [lrange $stray 0 10]"
}

save_stage
