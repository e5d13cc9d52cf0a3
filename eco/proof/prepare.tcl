# ============================================================================
# prepare.tcl : one design of the proof, flattened, macros as ports
# ============================================================================

set models $::env(PROOF_MODELS)
set files  $::env(PROOF_FILES)
set table  $::env(PROOF_TABLE)
set name   $::env(PROOF_NAME)
set output $::env(PROOF_OUTPUT)

yosys read_slang $models {*}$files --top beacon_group
yosys hierarchy -top beacon_group
yosys proc
yosys flatten

# Registers that nothing reads stay, since the miter may compare them
yosys setattr -set keep 1 {t:$*dff*}
yosys opt_clean

# The RTL's own access checks assume the top's host window, which the free
# inputs here do not keep to
yosys chformal -remove

# Registers behind clock gates become registers with an enable, after
# which every register must step on the core clock itself
yosys formalff -declockgate
yosys select -assert-none {t:$*dff* %ci1:+[CLK] t:$*dff* %d w:clk_core %d}

# Macro pins become ports of the design
yosys expose -evert t:RM_*
yosys delete =RM_*

# Every register's output becomes an output port, and what its readers see
# an input port (NAME.i), so that the miter can feed the patched design's
# logic from the reference's register where the two are proved equal
yosys expose -dff -cut beacon_group/w:*

# Fields and stage pipelines that the register table compares by name
set stream [open $table]
foreach line [split [read $stream] "\n"] {
    if {[regexp {^\s*([A-Za-z_][\w.]*)\s+(always|when|stages)\M} $line -> wire]} {
        yosys expose beacon_group/w:$wire
    }
}
close $stream

yosys rename beacon_group $name
yosys write_rtlil $output.il
yosys write_json $output.json
