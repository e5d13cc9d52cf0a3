# ============================================================================
# scan_swap.tcl : replaces every flop with the scan flop
# ============================================================================

source $::env(FLOW_DIR)/common/open.tcl

open_stage

set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster $scan_flop]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    fail "no scan_en net"
}

# Banned clock gates stop the stage before anything changes
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $banned_cells} {
        fail "[$inst getName] is a [[$inst getMaster] getName]"
    }
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
# The kit's scan flop has other pins than the plain flop, so each flop is
# rebuilt under its own name and in its own fence. Until the chains are
# stitched, each scan input takes the flop's own output, so that no scan net
# pulls flops together in the first placement.
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    set plain 0
    foreach pattern $plain_flop_patterns {
        if {[string match $pattern $master_name]} {
            set plain 1
        }
    }
    if {!$plain} {
        continue
    }

    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    if {![dict exists $nets Q]} {
        set output [odb::dbNet_create $block ${name}_scan_q]
        dict set nets Q $output
    }
    set group [$inst getGroup]
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    if {$group ne "NULL"} {
        $group addInst $scan_inst
    }
    dict for {pin net} $nets {
        set iterm [$scan_inst findITerm $pin]
        if {$iterm eq "NULL"} {
            fail "$scan_flop has no pin $pin for $name ($master_name)"
        }
        $iterm connect $net
    }
    [$scan_inst findITerm SCE] connect $scan_enable
    [$scan_inst findITerm SCD] connect [dict get $nets Q]
    incr swapped
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# Registers of any other kind would escape the chains
set sequential {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] eq $scan_clock_gate} {
        continue
    }
    set cell [get_lib_cells -quiet [$master getName]]
    if {$cell ne "" && [get_property $cell is_sequential] && [$master getName] ne $scan_flop} {
        lappend sequential "[$inst getName] ([$master getName])"
    }
}
if {[llength $sequential] > 0} {
    fail "registers left without scan: [lrange $sequential 0 20]"
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $scan_clock_gate} {
        if {[driving_port [[$inst findITerm SCE] getNet]] ne "scan_en"} {
            fail "clock gate [$inst getName] has its test enable off scan_en"
        }
    }
}

puts "scan swap: $swapped flops"
save_stage
