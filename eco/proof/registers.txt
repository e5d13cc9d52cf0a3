# ============================================================================
# registers.txt : how each register of the partition is compared
# ============================================================================
# Every register that both designs hold under one name is compared in every
# cycle after reset, unless a line below says otherwise, and the patched
# design's logic then reads the reference's register in its place. Forms:
#   always          compared in every cycle (a field named apart from its bank)
#   when EXPR       compared in the cycles where EXPR holds
#   stages WIDTH    a pipeline of slot stages, stage k compared where the
#                   slot token of age k is valid
#   as VALUE        a register of the patched design, compared in every
#                   cycle with VALUE made of the reference's registers
#   apart           not compared as a whole (see the reason)
# EXPR reads valid (the reference's slot tokens by age) and the miter's
# names of either design's registers.

# ----------------------------------------------------------------------------
# Outputs, compared on their own in the miter
# ----------------------------------------------------------------------------
psum_valid                          apart     output
psum_data                           apart     output
u_accumulators.psum_valid           apart     output
u_accumulators.u_psum.q             apart     output

# ----------------------------------------------------------------------------
# Slot stages, gated in two groups
# ----------------------------------------------------------------------------
u_sequencer.slot_address            stages 8
u_sequencer.slot_write_back         stages 1
u_sequencer.slot_step               stages 1
u_sequencer.slot_satellite          stages 2
u_sequencer.slot_first              stages 1
u_sequencer.slot_last               stages 1

# Registers that load every cycle from a slot stage
u_chip_generator.step_oqpsk         when valid[2]
u_accumulators.target               when reference__u_accumulators__add
u_accumulators.addend               when reference__u_accumulators__add

# ----------------------------------------------------------------------------
# Schedule words 0 and 1, held between their reads
# ----------------------------------------------------------------------------
# The patched banks drop schedule word 0's fields and word 1, and hold them
# in banks of their own
u_chip_generator.u_low.q            as u_chip_generator.u_low.q[96:10]
u_chip_generator.u_high.q           as {u_chip_generator.u_high.q[70:39], u_chip_generator.u_high.q[6:0]}
u_chip_generator.oqpsk              always
u_chip_generator.enable             when valid[6]
u_chip_generator.length             when valid[6]
u_chip_generator.schedule_word1     when valid[6] && reference__u_chip_generator__oqpsk

# ----------------------------------------------------------------------------
# Read enables, compared at the macro pins
# ----------------------------------------------------------------------------
u_message_port.mem_enable           apart     macro pins
u_message_port.mem_read             apart     macro pins
u_schedule_port.mem_enable          apart     macro pins
u_schedule_port.mem_read            apart     macro pins

# ----------------------------------------------------------------------------
# Sine and cosine, loaded only after a phase change
# ----------------------------------------------------------------------------
u_rotator.u_sine_cosine.q           as {u_rotator.sine, u_rotator.cosine}
