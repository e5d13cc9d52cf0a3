# ============================================================================
# miter.tcl : the proof's miter, written for the SMT solver
# ============================================================================

set work   $::env(PROOF_WORK)
set source $::env(PROOF_SOURCE)

yosys read_rtlil $work/reference.il
yosys read_rtlil $work/patched.il
yosys read_verilog -formal -sv -I$work $source/macro_model.sv $source/recovery_miter.sv
yosys hierarchy -check -top recovery_miter
yosys proc
yosys flatten
yosys opt_clean

# One step a cycle: asynchronous resets and latches as synchronous logic
yosys async2sync
yosys opt -keepdc -fast
yosys dffunmap
yosys stat
yosys hierarchy -smtcheck
yosys write_smt2 -wires $work/miter.smt2
