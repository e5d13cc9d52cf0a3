.. ===========================================================================
.. interface.rst : ports, commands, registers and their outcomes
.. ===========================================================================

================================
Fayette-BSG interface
================================

1 Overview
==========

This document gives what is seen at the ports and registers of the
Fayette-BSG core, fully enough to verify the core from, with the outcome
wherever two requests can meet on one address or resource. The design
behind the ports (frame, memories and datapath arithmetic) is given in the
Fayette-BSG specification.

2 Resets
========

The clocks and modes are those of the Fayette-BSG specification, section 2.1.

2.1 Reset outcomes
------------------

Every reset port is active low, asserted asynchronously and released
through a two-stage synchronizer in its own domain. In ``test_mode`` the
reset synchronizers pass their reset ports straight through.

The following table gives each reset's minimum length and its outcome.
The minimum length covers two synchronizer stages in the slowest
domain that the reset must reach (clk_apb, 40 ns), the release of the
shared logic, and the return of the APB handshake, with margin.

============ ========== ===========================================================
Reset        Minimum    Outcome
============ ========== ===========================================================
rst_core_n   200 ns     Every clk_core register is reset. The sequencers stop and
                        stay idle until an epoch that carries a bank swap (section
                        4.4). The contents of all five memories of every partition
                        are undefined, and the host must reload them. Every command
                        that has not been issued to a partition is dropped.
                        ``host_ready`` falls at a clk_host edge within three
                        clk_host cycles of the assertion. An APB access that is
                        waiting, or that starts during the reset, completes with
                        ``apb_pslverr`` set and writes nothing. Outputs ``dacN_*``
                        are 0.
rst_host_n   200 ns     ``host_ready`` falls at once. The word counter of the host
                        stream restarts at word 0. Every command that has not
                        been issued to a partition is dropped. The core domain
                        keeps running: frames, samples, registers, the armed state
                        and the active bank are unchanged.
rst_apb_n    200 ns     The APB slave and its side of the handshake are reset. A
                        write in flight is either performed completely or not at
                        all. The registers in clk_core keep their values.
============ ========== ===========================================================

Resets may be applied alone, together, or in any order and overlap.
Every port that accepts transfers (the host stream and APB) accepts none
while the logic behind it is in reset. Because the release passes a
two-stage synchronizer, ``host_ready`` stays 0 for at least two clk_host
edges after ``rst_host_n`` or ``rst_core_n`` ends, and ``apb_pready`` for at
least two clk_apb edges after ``rst_apb_n`` ends.

An APB access during a core reset completes with ``apb_pslverr`` set and
writes nothing. One that starts three or more clk_apb cycles after both
``rst_core_n`` falls and ``rst_apb_n`` rises completes after at most one
wait state. An access that is waiting when ``rst_core_n`` falls gets
``apb_pready`` at the third clk_apb edge after the fall, and one set up in
the first cycle after ``rst_apb_n`` rises, with the core in reset, at the
fifth clk_apb edge after that release (four wait states). An access in
progress when ``rst_core_n`` rises completes either with ``apb_pslverr``,
writing nothing, or normally.

2.2 Reset of the shared logic
-----------------------------

The host FIFO (both halves, with the Gray pointer synchronizers), the
command assembler and the APB handshake span two domains. Their reset
follows these rules.

* ``host_ready`` is driven by a clk_host register. Only ``rst_host_n``
  clears it asynchronously. A core reset reaches the clk_host side through
  a synchronizer, and ``host_ready`` then falls at a clk_host edge, so the
  sender and the word counter always agree on every transfer.
* The FIFO write half is reset by ``rst_host_n`` (asynchronously) or by the
  synchronized core reset request (at the edge at which ``host_ready``
  falls). It accepts no word while in reset.
* The FIFO read half, the pointer synchronizers and the command assembler
  are cleared by ``rst_core_n`` (asynchronously) and by the host reset
  request synchronized into clk_core. While that request is active the read
  side discards every word that it sees, so nothing written before the host
  reset is issued after it.
* ``apb_pready`` and ``apb_pslverr`` are driven by clk_apb registers. A core
  reset reaches the APB side through a synchronizer, and a waiting access
  then completes at a clk_apb edge with ``apb_pslverr`` set.
* Each domain releases its part only after its own synchronizer has seen
  both reset ports released.

A command that was cut by a core reset is completed by the sender after
the reset. The host side counts its remaining words by the word counter,
which only ``rst_host_n`` clears, and discards them, so the stream stays
framed. No host write reaches a partition later than four clk_core cycles
after ``rst_host_n`` falls.

3 Ports
=======



3.1 Top
-------

The following table lists the top's ports. Inputs are driven by
``sg13g2_buf_4`` and outputs load 50 fF.

============================================== ==== ========= ===== =====================
Port                                           Dir  Clock     Edge  Budget (func)
============================================== ==== ========= ===== =====================
clk_core, rst_core_n                           in   clk_core  west  clock, reset
epoch_strobe                                   in   clk_core  west  input 3.0 ns
clk_host, rst_host_n                           in   clk_host  west  clock, reset
host_valid, host_data[31:0]                    in   clk_host  west  input 4.5 ns
host_ready                                     out  clk_host  west  output 4.5 ns
clk_apb, rst_apb_n                             in   clk_apb   west  clock, reset
apb_psel, apb_penable, apb_pwrite,             in   clk_apb   west  input 8.0 ns
apb_paddr[11:0], apb_pwdata[31:0]
apb_prdata[31:0], apb_pready, apb_pslverr      out  clk_apb   west  output 8.0 ns
dacN_i[15:0], dacN_q[15:0], dacN_frame (N=0-3) out  clk_core  east  output 3.4 ns
scan_en, test_mode, scan_in[21:0]              in   shift     west  shift input 12 ns
scan_out[21:0]                                 out  shift     east  shift output 12 ns
============================================== ==== ========= ===== =====================

In ``func`` the scan ports get 3.0 ns. The APB outputs take the input
budget, since the requirements give none.

The top has 22 scan chains. Chains 0 to 15 pass through the partitions
(chain 4g + c is chain c of ``u_group<g>``), chains 16 to 19 hold the top's
own clk_core flops, chain 20 the clk_host flops and chain 21 the clk_apb
flops. The first synthesis of the top gave 2,938 clk_core flops, more
than two chains of at most 1,000 flops can hold, so the plan's 20 chains
became 22 before the ports were frozen.

3.2 Partition
-------------

The following table lists the partition's ports. Every input is
registered at the west edge before any logic, and every output comes
straight from a register.

=============================================== ==== ===== ==========================================
Port                                            Dir  Edge  Purpose
=============================================== ==== ===== ==========================================
clk_core                                        in   west  clock (pin at the middle of the west edge)
rst_core_n                                      in   west  synchronized reset
frame_start, frame_swap                         in   west  frame restart, and the bank swap with it
hw_valid, hw_target[2:0], hw_addr[7:0],         in   west  one memory write
hw_data[63:0]
psum_valid, psum_data[159:0]                    out  east  four per-satellite complex sums
scan_en, test_mode, scan_in[3:0]                in   west  scan
scan_out[3:0]                                   out  east  scan
=============================================== ==== ===== ==========================================

For targets 0 to 2 the write goes to the bank that is inactive when it
lands, and ``hw_addr[7]`` is ignored. Targets 3 and 4 take
``hw_data[31:0]``. ``frame_swap`` is ignored without ``frame_start``. The
partition needs no static control from the register file, so it has no
``ctl_*`` port.

3.3 Memories in the test modes
------------------------------

From release 1.2, every memory macro's enable (``A_MEN``) is held at 0
while ``scan_en`` is 1, so no macro is read or written while the chains
shift. With ``scan_en`` at 0, in ``func`` and in ``capture``, the enables
follow the functional logic exactly as in release 1.1. Write enable, read
enable, address and write data still follow the chains in shift, and the
macros ignore them.

4 Host interface
================



4.1 Stream
----------

The host stream transfers one 32-bit word at each rising edge of
clk_host at which ``host_valid`` and ``host_ready`` are both 1. Words enter
an asynchronous FIFO of 16 words. ``host_ready`` is 1 when the FIFO write
side is out of reset and has room.

4.2 Commands
------------

A command is exactly three words: a header and two data words. The
following table gives the header. Data word 1 holds bits 63:32 of the
write data and data word 2 bits 31:0. A 32-bit target takes data word 2
and ignores data word 1.

======= ========== ===========================================================
Bits    Field      Meaning
======= ========== ===========================================================
31:28   opcode     1: WRITE, 2: ARM. Any other value: the command is dropped
                   and DROPPED_COUNT is incremented.
27:26   group      partition of a WRITE (0 to 3)
25:23   target     0, 1, 2: path-state word 0, 1, 2; 3: message; 4: schedule.
                   5 to 7: the command is dropped and counted.
22:8    (reserved) ignored
7:0     address    path state: bits 6:0 are the path, bit 7 is ignored.
                   Message and schedule: {beacon[4:0], word[2:0]}.
======= ========== ===========================================================

A path-state WRITE always goes to the bank that is inactive when it
lands, so the host never writes the bank that is playing. An ARM's data
words are ignored. An ARM ignores its group, target and address fields too.
A dropped command is counted once every earlier command has been issued,
or has taken effect for an ARM.

4.3 Command scheduler
---------------------

The command assembler takes three words from the FIFO and passes each
command, in stream order, to the scheduler. The scheduler issues at most
one WRITE per cycle to the partition that it names. While the partitions
are idle it issues in any cycle. While they run, a write is issued only
in a cycle that makes it land in a free cycle of its target macro. At the
partition port, ``hw_valid`` in cycle c lands in cycle c + 2, so the issue
cycles are those in the following table.

================================ ======================= ======================
Target                           Issue cycles            Landing cycles
================================ ======================= ======================
path-state words (target 0 to 2) 254, 256, 257, 259      256, 258, 259, 1
message, schedule (target 3, 4)  257, 258, 259, 0        259, 0, 1, 2
================================ ======================= ======================

For an epoch sampled at edge E, the scheduler issues nothing in the cycles
that begin at edges E + 1 and E + 2. A write issued earlier lands in a
free cycle of the frame that the epoch ends, so no host write lands in a
cycle of the new frame that holds a read. A message or schedule write therefore lands
between two frames, and every frame sees either the old or the new word
for all its slots. A partition takes at most four writes a frame, and a
segment of 1,536 path-state writes loads in about 384 frames (0.75 ms).

4.4 Arm and bank swap
---------------------

Each partition has an active bank, which its slots read and write back,
and an inactive bank, which host writes fill. The active bank is 0 after
reset. The host loads the next segment into the inactive bank and then
sends an ARM in the same stream. The ARM takes effect, and STATUS.armed
is set, only once every earlier write has landed. The scheduler then
holds every later WRITE and ARM until the swap has taken place,
so the stream stalls and ``host_ready`` falls once the FIFO is full.

The swap takes place at the next epoch. The epoch's frame start carries
``frame_swap``, every partition toggles its active bank at the start of
the new frame, and STATUS.armed clears. An ARM that takes effect at or
before the edge that samples ``epoch_strobe`` applies to that epoch. An
epoch with no armed swap keeps the bank. While idle, the partitions start
only at an epoch that swaps, so the first segment after reset is loaded
into bank 1 and played from the first epoch after its ARM.

4.5 Requests that meet
----------------------

The following table gives the outcome wherever two requests can meet on
one resource.

========================================= ================================================
Requests                                  Outcome
========================================= ================================================
host write and write-back, one macro      cannot meet: host writes land in free cycles
host write and read of the same line      a path-state write goes to the inactive bank; a
                                          message or schedule write lands between frames
ARM and epoch in the same cycle           the ARM applies if it took effect at or before
                                          the edge that samples the epoch
two epochs closer than a frame            each restarts the frame; the rules of the
                                          specification, section 4.3, apply
epoch while a swap is armed               the swap takes place at this epoch
APB write and frame, one crosspoint       the new value applies from the next partial sum
                                          that the crossbar registers
APB access during core reset              completes with pslverr after the wait states
                                          of section 2.1, writes nothing
host word during any reset of the FIFO    not accepted (host_ready is 0)
========================================= ================================================

5 Epoch and outputs
===================

The epoch input and the four output channels run on clk_core.

5.1 Epoch
---------

``epoch_strobe`` is registered at the west edge. An epoch is the first
rising edge at which ``epoch_strobe`` is sampled 1 after it was sampled 0.
If the epoch is sampled at edge E, every partition begins cycle 0 of its
new frame at edge E + 3, and ``frame_start`` (with ``frame_swap`` when a
swap is armed) reaches every partition in the same cycle. EPOCH_COUNT
counts every epoch. OFFGRID_COUNT counts every epoch, while the partitions
run, that cuts a frame short, including an epoch sampled two cycles after
the epoch that starts the partitions, which cuts their first frame after
its cycle 1. A strobe that is 1 at any of the first three clk_core edges
after ``rst_core_n`` rises is not an epoch. STATUS.armed clears and
STATUS bit 2 (active bank) toggles at edge E + 1, when ``frame_swap`` is
sent.

5.2 Output stage
----------------

``dacN_i``, ``dacN_q`` and ``dacN_frame`` leave from registers. They change
eight cycles after ``psum_valid``: when ``psum_valid`` is 1 in the cycle
that begins at edge X, the new samples appear and ``dacN_frame`` is 1 in
the cycle that begins at edge X + 8. ``dacN_frame`` is 1 for that cycle
only, and the samples hold until the next frame.

5.3 Latency
-----------

The following table gives the latency from an epoch sampled at edge E to
the first ``dacN_frame`` of the new epoch, which is 1 in the cycle that
begins at edge E + 287. The latency is the same for every epoch.

============================================== ======
Step                                           Cycles
============================================== ======
epoch sampled to cycle 0 at every partition    3
slots 0 to 127                                 256
end of the last slot to psum_valid             20
psum_valid to dacN_frame                       8
Total, against the 290 allowed                 287
============================================== ======

6 Registers
===========

The APB slave decodes ``apb_paddr[11:2]``. Every register is 32 bits.
An access to an address not listed, or a write to a read-only register,
completes with ``apb_pslverr`` set, reads 0 and writes nothing. The
following table lists the registers.

====================== ============== ====== ==================================================
Address                Name           Access Contents
====================== ============== ====== ==================================================
0x000                  ID             RO     0x4642_5347
0x004                  STATUS         RO     bit 0 running, bit 1 armed, bit 2 active bank,
                                             bit 3 holding (1 while a swap is armed and a
                                             later WRITE or ARM waits for it), bits 15:8
                                             REVISION
0x008                  EPOCH_COUNT    RO     epochs since core reset, wraps
0x00C                  OFFGRID_COUNT  RO     epochs off the grid while running, saturates
0x010                  DROPPED_COUNT  RO     commands dropped for their opcode or target,
                                             saturates
0x100 + 0x10 g + 4 n   XP_g_n         RW     crosspoints of partition g into channel n: bit
                                             4s+3 enable, bits 4s+2:4s gain exponent k, for
                                             satellite s; reset value 0
====================== ============== ====== ==================================================

A register write reaches clk_core through a four-phase handshake, and
``apb_pready`` rises once the core has taken it. Reads return the value
at the moment the core takes the request. Each access spends three
clk_core cycles in the core, the time that a crosspoint read needs to
return from the east strip. The crosspoint registers hold 16 bits, so bits
31:16 of XP_g_n read 0 and ignore writes. STATUS bits 31:16 and 7:4 read 0.
``apb_prdata`` is 0 in every response with ``apb_pslverr`` set.

STATUS.REVISION (bits 15:8) gives the release as two BCD digits, the major
number in bits 15:12 and the minor in bits 11:8: 0x13 in release 1.3.
Releases 1.0 to 1.2 read 0x00 there, where their STATUS bits 31:4 read 0.
Like the rest of STATUS it is read-only: a write to STATUS completes with
``apb_pslverr`` set, reads 0 and writes nothing. A later metal-only change
that sets another value does so with the spare cells left by release 1.3
(Fayette-BSG integration notes, section 11).
