# ============================================================================
# parasitics.tcl : extraction and SPEF of each timing corner
# ============================================================================

# Sign-off takes maximum RC at the slow corner and minimum RC at the fast one
# by scaling every capacitance of one nominal extraction by these factors,
# and it carries the factor in the capacitance unit of the header. The files
# written here do the same, so that they agree with sign-off's wire for wire.
set capacitance_scale {slow 1.12 typical 1.00 fast 0.88}

# ----------------------------------------------------------------------------
# Cut resistances
# ----------------------------------------------------------------------------
# Resistance of every cut layer in the technology LEF, in ohms
proc lef_cut_resistances {} {
    set technology_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
    set stream [open $technology_lef]
    set lines [split [read $stream] \n]
    close $stream

    set resistances {}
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
                dict set resistances $layer $ohms
            }
            set layer ""
        }
    }
    if {[dict size $resistances] == 0} {
        fail "no cut layer with a resistance in $technology_lef"
    }
    return $resistances
}

# The constraints source the platform's wire values, whose via figures serve
# estimates and replace the cut resistances in the database (2 ohms for Via1,
# against 20 in the technology LEF). The LEF's figures are put back before
# every extraction, as sign-off does.
proc restore_cut_resistances {} {
    set technology [ord::get_db_tech]
    dict for {layer ohms} [lef_cut_resistances] {
        set found [$technology findLayer $layer]
        if {$found eq "NULL"} {
            fail "cut layer $layer of the technology LEF is not in the database"
        }
        $found setResistance $ohms
    }
}

# ----------------------------------------------------------------------------
# Corner files
# ----------------------------------------------------------------------------
# Copy of a nominal SPEF whose capacitance unit carries the scale
proc write_scaled_spef {nominal_file corner_file scale} {
    set input [open $nominal_file]
    set output [open $corner_file w]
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
        close $input
        close $output
        fail "$nominal_file has no capacitance unit of 1 PF in its header"
    }
    fcopy $input $output
    close $input
    close $output
}

# One extraction of the routed database with the kit's nominal rules,
# written as PREFIX_CORNER.spef for each corner and read into that corner
proc extract_corners {prefix corners} {
    restore_cut_resistances
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

    set nominal_file $prefix.nominal.spef
    write_spef $nominal_file
    foreach corner $corners {
        write_scaled_spef $nominal_file ${prefix}_$corner.spef [dict get $::capacitance_scale $corner]
    }
    file delete $nominal_file

    foreach corner $corners {
        read_spef -corner $corner ${prefix}_$corner.spef
    }
}
