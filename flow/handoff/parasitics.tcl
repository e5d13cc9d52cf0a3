# ============================================================================
# parasitics.tcl : hand-off SPEF of a routed level, one a corner
# ============================================================================

source $::env(FLOW_DIR)/common/open.tcl

read_db $::env(STAGE_IN)

# ----------------------------------------------------------------------------
# Cut resistances
# ----------------------------------------------------------------------------
# The stages source the platform's wire values, whose via figures serve
# estimates and have replaced the cut resistances in the database (2 ohms
# for Via1, against 20 in the technology LEF). The LEF's figures are put
# back before extraction, as sign-off does.
set technology_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
set stream [open $technology_lef]
set lines [split [read $stream] \n]
close $stream

set cut_resistances {}
set layer ""
foreach line $lines {
    if {[regexp {^LAYER\s+(\S+)} $line -> layer]} {
        set cut 0
        set ohms ""
    } elseif {$layer eq ""} {
        continue
    } elseif {[regexp {^\s+TYPE\s+CUT\s*;} $line]} {
        set cut 1
    } elseif {[regexp {^\s+RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> value]} {
        set ohms $value
    } elseif {[regexp {^END\s+(\S+)} $line -> name] && $name eq $layer} {
        if {$cut && $ohms ne ""} {
            dict set cut_resistances $layer $ohms
        }
        set layer ""
    }
}
if {[dict size $cut_resistances] == 0} {
    fail "no cut layer with a resistance in $technology_lef"
}

set technology [ord::get_db_tech]
dict for {layer ohms} $cut_resistances {
    set found [$technology findLayer $layer]
    if {$found eq "NULL"} {
        fail "cut layer $layer of $technology_lef is not in the database"
    }
    $found setResistance $ohms
    puts "cut layer $layer: $ohms ohm"
}

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
# The kit's rules hold one nominal model
set nominal_spef $::env(STAGE_OUT).nominal.spef
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $nominal_spef

# ----------------------------------------------------------------------------
# One file a corner
# ----------------------------------------------------------------------------
# Sign-off takes maximum RC at the slow corner and minimum RC at the fast one
# by scaling every capacitance of the nominal extraction by 1.12 and 0.88,
# and it carries the factor in the capacitance unit of the header. Each file
# here does the same, so that the three agree with sign-off's wire for wire.
set capacitance_scale {slow 1.12 typical 1.00 fast 0.88}

dict for {corner scale} $capacitance_scale {
    set input [open $nominal_spef]
    set output [open $::env(STAGE_OUT)_$corner.spef w]
    set unit_lines 0
    while {[gets $input line] >= 0} {
        if {[regexp {^\*C_UNIT\s+1\s+PF\s*$} $line]} {
            puts $output "*C_UNIT $scale PF"
            incr unit_lines
            break
        }
        if {[string match {\*D_NET *} $line]} {
            break
        }
        puts $output $line
    }
    if {$unit_lines != 1} {
        fail "$nominal_spef has no capacitance unit of 1 PF in its header"
    }
    fcopy $input $output
    close $input
    close $output
    puts "$corner: capacitance times $scale in $::env(STAGE_OUT)_$corner.spef"
}

file delete $nominal_spef
