.. ===========================================================================
.. specification.rst : Fayette-BSG design specification
.. ===========================================================================

=====================================
Fayette-BSG core specification
=====================================

1 Design
========

Fayette-BSG synthesizes the complex baseband of 512 distress-beacon paths
(128 beacons, each seen through four satellites) for a search-and-rescue
ground-station test generator. Every path has its own delay, Doppler and
power, which a host loads as trajectory segments of one second. The core
runs at 133.12 MHz (7.512 ns) on IHP SG13G2 and emits four complex channels
at 512 kS/s.

The core has two levels. The top, ``fayette_core``, holds the host stream
ingress, the APB register file, epoch timing and the summing crossbar. The
partition, ``beacon_group``, owns 32 beacons (128 paths). It is hardened
once and placed four times, as ``u_group0`` to ``u_group3`` from south to
north. Data flows from west to east at both levels.

A frame is 260 core cycles. In every frame each partition reads the state
of each of its 128 paths once, computes one complex sample per path, steps
the path's trajectory and writes the state back. The samples of the 32
beacons seen through one satellite are summed into one partial sum, so a
partition emits four complex partial sums per frame. The crossbar adds the
16 partial sums into four channels. The frame rate is
133.12 MHz / 260 = 512 kHz, so every channel carries 512 kS/s.

2 Clocks, resets and modes
==========================

2.1 Clocks
----------

The following table lists the three clocks. They are mutually
asynchronous.

============ =========== ========= ============ ============================================
Clock        Frequency   Period    Reset        Domain contents
============ =========== ========= ============ ============================================
clk_core     133.12 MHz  7.512 ns  rst_core_n   partitions, crossbar, registers, epoch timer,
                                                FIFO read side, command scheduler
clk_host     100 MHz     10 ns     rst_host_n   host stream port, FIFO write side
clk_apb      50 MHz      20 ns     rst_apb_n    APB slave and its side of the handshake
============ =========== ========= ============ ============================================

Two modes are timed. In ``func``, ``scan_en`` and ``test_mode`` are 0. In
``shift``, both are 1 and every clock port runs at 25 MHz. The partition
has only ``clk_core``, and receives ``rst_core_n`` already synchronized by
the top.

2.2 Resets
----------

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
                        6.4). The contents of all five memories of every partition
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
while the logic behind it is in reset.

2.3 Reset of the shared logic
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

The partition needs no static control from the register file, so it has
no ``ctl_*`` port.

4 Partition frame
=================

4.1 Cycle map
-------------

The partition counts frame cycles 0 to 259. Slot s (0 to 127) processes
path s and owns cycles 2s and 2s + 1. A memory access "in cycle c" has its
inputs applied during cycle c and is sampled by the macro at the rising
edge that ends cycle c. The following table gives every access.

================================ ===================== ============================
Access                           Cycles                Free cycles (host window)
================================ ===================== ============================
path-state read (3 macros)       2s, s = 0 to 127      1, 256, 258, 259
path-state write-back            2s + 3
message read (2 words a slot)    2s + 3, 2s + 4        259, 0, 1, 2
schedule read (2 words a slot)   2s + 3, 2s + 4
================================ ===================== ============================

All three path-state macros are read together at the address
``{bank, path[6:0]}`` and written back together at the address of the
read. The message and schedule macros are read at the addresses given in
section 5.3. A write-back always lands in the frame of its read, so a
frame has no access that reaches into the next frame.

4.2 Frame start
---------------

A partition is idle after reset. It leaves the idle state only at a
frame start that carries a bank swap (section 6.4). While idle it makes
no read and no write-back and emits nothing, and it performs host writes
in any cycle.

``frame_start`` and ``frame_swap`` are sampled at the rising edge that
ends cycle c. Cycle 0 of the new frame is then the cycle after c + 1.
``frame_start`` sampled in cycle 258 is on the grid, because the frame
would have restarted at the same edge anyway. A frame start in any other
cycle cuts the running frame short, and cycle c + 1 is its last cycle.

4.3 Cut frames and replay
-------------------------

A cut frame emits no partial sum. Every access of the cut frame up to
and including its last cycle takes place. Every later write-back of the
cut frame is cancelled, and none of its slots is accumulated. Slots of the
previous, complete frame that are still in the pipeline are not affected:
they are accumulated, and that frame's partial sums are emitted as usual.

The number of paths written back by a cut frame whose last cycle is e is
``W(e) = min(128, max(0, floor((e - 3) / 2) + 1))``.

When the frame start that cuts a frame does not swap the bank, the next
frame replays the paths that are already stepped. It processes and
accumulates every path, but writes back only paths with an index of at
least R, where R is the replay limit. The replay limit of the frame after
a cut frame with replay limit R_cut and last cycle e is
``max(R_cut, W(e))``. A frame that starts after a complete frame, or at a
bank swap, has a replay limit of 0. In this way every path is stepped
once for each frame that emits a sample.

4.4 Partial sums
----------------

The partial sums of frame F leave the partition during cycle 16 of frame
F + 1, which is 276 cycles after cycle 0 of frame F began. ``psum_valid``
is 1 in that cycle only, and ``psum_data`` changes at its first edge and
then holds until the next frame's partial sums. The following table gives
the layout of ``psum_data``. Each field is a 20-bit two's-complement sum.

============== ============================
Bits           Field
============== ============================
40s+19 : 40s   I sum of satellite s
40s+39 : 40s+20 Q sum of satellite s
============== ============================

5 Memories
==========

5.1 Macros
----------

Every macro is used through a wrapper (``sram_256x64``, ``sram_256x32``)
that ties ``A_BM`` high, the BIST inputs low and ``A_DLY`` high. Writes
are always whole lines. The following table lists the macros of a
partition.

================================== ===== ================= =================================
Macro                              Count Contents          Address
================================== ===== ================= =================================
RM_IHPSG13_1P_256x64_c2_bm_bist    3     path state words  {bank, path[6:0]}
                                         0, 1 and 2
RM_IHPSG13_1P_256x32_c2_bm_bist    1     message frames    {beacon[4:0], word[2:0]}
RM_IHPSG13_1P_256x32_c2_bm_bist    1     burst schedules   {beacon[4:0], word[2:0]}
================================== ===== ================= =================================

A read's data arrives 5.2 to 5.4 ns after the clock at the slow corner,
so ``A_DOUT`` goes straight into a register. Address and mask hold times
reach 1.05 ns at the slow corner, so every macro input comes from a
register and gets hold buffering in layout.

5.2 Path-state line
-------------------

Path p of a partition has index ``{beacon[4:0], satellite[1:0]}``. Its
192-bit state line is held in word 0 (macro 0), word 1 (macro 1) and
word 2 (macro 2). The following table allots the bits. "s" marks a
two's-complement field. A chip is the modulation unit of the burst's
mode: an OQPSK chip, or a half-bit of a biphase-L burst.

====== ======= ====== ==== =========================== ============================
Word   Bits    Field  Bits Unit of one LSB             Range
====== ======= ====== ==== =========================== ============================
0      39:0    D      40   2^-24 chip                  code phase, 16 integer bits
0      57:40   Dr     18 s 2^-32 chip per sample       +/- 2^-15 chip per sample
0      63:58   Da     6 s  2^-32 chip per sample,      +/- 2^-27
                           per second-order step
1      31:0    P      32   2^-32 cycle                 carrier phase
1      61:32   Pr     30 s 2^-34 cycle per sample      +/- 2^-5 cycle (16.0 kHz)
1      63:62   (zero) 2                                written back as 0
2      27:0    G      28   2^-28 of full scale         gain
2      43:28   Gr     16 s 2^-36 per sample            +/- 2^-21 (0.24 full scale/s)
2      49:44   Ga     6 s  2^-36 per sample,
                           per second-order step
2      63:50   Pa     14 s 2^-34 cycle per sample,     +/- 2^-21 (122 Hz/s)
                           per second-order step
====== ======= ====== ==== =========================== ============================

The chip generator keeps no state of its own. Its chips follow from the
code phase D and the beacon's message and schedule words (section 7.2), so
a burst continues across a bank swap whenever the new segment's D
continues the old one.

5.3 Message and schedule words
------------------------------

Each beacon has eight message words and eight schedule words, at word
addresses ``{beacon, 0}`` to ``{beacon, 7}``. Message bit n (0 to 255) is
bit ``31 - n[4:0]`` of message word ``n[7:5]``, so the words hold the
message most significant bit first. The following table gives the
schedule words. Schedule words 2 to 7 are held for the host and not read.

====== ======= ========== ================================================
Word   Bits    Field      Meaning
====== ======= ========== ================================================
0      31      enable     0: the beacon is silent
0      30      mode       0: biphase-L at 400 bit/s, 1: OQPSK at 38.4 kchip/s
0      8:0     length     message length L in bits, 0 to 256
0      29:9    (reserved) ignored
1      15:0    code I     OQPSK spreading code of the I chips
1      31:16   code Q     OQPSK spreading code of the Q chips
====== ======= ========== ================================================

6 Host interface
================

6.1 Stream
----------

The host stream transfers one 32-bit word at each rising edge of
clk_host at which ``host_valid`` and ``host_ready`` are both 1. Words enter
an asynchronous FIFO of 16 words. ``host_ready`` is 1 when the FIFO write
side is out of reset and has room.

6.2 Commands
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
words are ignored.

6.3 Command scheduler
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

The scheduler issues nothing from the cycle that samples an epoch until
the new frame has begun, so no host write lands in a cycle of the new
frame that holds a read. A message or schedule write therefore lands
between two frames, and every frame sees either the old or the new word
for all its slots. A partition takes at most four writes a frame, and a
segment of 1,536 path-state writes loads in about 384 frames (0.75 ms).

6.4 Arm and bank swap
---------------------

Each partition has an active bank, which its slots read and write back,
and an inactive bank, which host writes fill. The active bank is 0 after
reset. The host loads the next segment into the inactive bank and then
sends an ARM in the same stream. The ARM takes effect, and STATUS.armed
is set, only once every earlier write has landed. The scheduler then
holds every later command, of any target, until the swap has taken place,
so the stream stalls and ``host_ready`` falls once the FIFO is full.

The swap takes place at the next epoch. The epoch's frame start carries
``frame_swap``, every partition toggles its active bank at the start of
the new frame, and STATUS.armed clears. An ARM that takes effect at or
before the edge that samples ``epoch_strobe`` applies to that epoch. An
epoch with no armed swap keeps the bank. While idle, the partitions start
only at an epoch that swaps, so the first segment after reset is loaded
into bank 1 and played from the first epoch after its ARM.

6.5 Requests that meet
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
two epochs closer than a frame            each restarts the frame; the rules of 4.3 apply
epoch while a swap is armed               the swap takes place at this epoch
APB write and frame, one crosspoint       the new value applies from the next partial sum
                                          that the crossbar registers
APB access during core reset              completes at once with pslverr, writes nothing
host word during any reset of the FIFO    not accepted (host_ready is 0)
========================================= ================================================

7 Partition datapath
====================

7.1 Trajectory stepping
-----------------------

A slot reads path p's line, computes its sample from the values read, and
writes back the stepped values. The second-order step is taken in frames
whose index since the last frame start (counting from 0) is a multiple of
1,024. All sums wrap at the field width, and ``>>>`` is an arithmetic
shift right, which rounds toward minus infinity.

::

    D'  = D  + NOM(mode) + (Dr >>> 8)
    Dr' = Dr + (step ? Da : 0)
    P'  = P  + (Pr >>> 2)
    Pr' = Pr + (step ? Pa : 0)
    G'  = G  + (Gr >>> 8)
    Gr' = Gr + (step ? Ga : 0)

``NOM`` is the nominal code rate of the beacon's mode, 1,258,291 (OQPSK,
0.075 chip per sample) or 26,214 (biphase-L, 1/640 half-bit per sample),
in units of 2^-24 chip. The mode is read from schedule word 0.

An epoch comes every 512,000 frames, a multiple of 1,024, so the
second-order steps keep their spacing across epochs on the grid. The
resolution over a segment of one second (N = 512,000 samples) follows from
the LSBs: the truncation of D's increment moves the code phase by at most
N x 2^-24 = 0.03 chip (0.8 us at 38.4 kchip/s), a second-order LSB moves it
by N^2/2 x 2^-42 = 0.03 chip, and a second-order LSB of the phase moves it
by N^2/2 x 2^-44 = 0.007 cycle. The host computes its segments with the
same arithmetic, so these are bounds on the error against an ideal
trajectory, not errors in the test signal.

7.2 Chip generation
-------------------

The integer part of the code phase, ``k = D[39:24]`` read as a signed
16-bit number, is the index of the current chip. The I branch uses D. The
Q branch uses D - 2^23 (half a chip later) in OQPSK mode, and D in
biphase-L mode. For chip index j (an integer, negative before the burst)
the chip values are given below. A chip is 0 when the beacon is disabled,
when j < 0, or when its message bit n is not below L.

============== ======================= ================================================
Mode           Branch                  Chip j
============== ======================= ================================================
biphase-L      I                       +1, with n = floor(j / 2)
biphase-L      Q                       n = floor(j / 2), v = message bit n:
                                       +1 if v xor (j odd) is 1, else -1
OQPSK          I                       n = 2 floor(j / 256):
                                       -1 if message bit n xor code I bit (j mod 16)
                                       is 1, else +1
OQPSK          Q                       n = 2 floor(j / 256) + 1:
                                       -1 if message bit n xor code Q bit (j mod 16)
                                       is 1, else +1
============== ======================= ================================================

A biphase-L "1" is thus high in its first half and low in its second.
With the I chips held at +1 and halved (section 7.3), a biphase-L burst is
a phase modulation of +/- atan(2) = 1.107 rad on a residual carrier.

7.3 Pulse-shaping interpolator
------------------------------

The interpolator shapes the chips of each branch with a pulse that spans
``INTERP_SPAN`` chips (N, 3 to 6). The pulse is
``p(t) = (1 - cos(2 pi t / N)) / N`` for 0 <= t < N, and its N shifts by
whole chips add to 1. The fractional phase m is ``u[23:19]``, where u is
the branch's code phase fraction (bits 23:0), so the table has 32 phases.
The coefficient table holds, for tap i and phase m,

::

    H[i][m] = round(2048 * p(i + m / 32))        (no value lies on a half)

and the branch output is

::

    y = sum over i = 0 .. N-1 of H[i][m] * chip(k - i)

The pulse is symmetric, ``p(t) = p(N - t)``, so ``H[i][m] =
H[N-1-i][32-m]`` for m = 1 to 31. The table therefore stores phases 0 to
16, and phases 17 to 31 read the mirrored tap of phase 32 - m. The
symmetry is used only to halve the table. Mirrored chips are never added
before a multiply, because the taps of one phase are not symmetric.

Each chip is -1, 0 or +1, so every product is a selected, negated or
zero coefficient, and the N products are added in a pipelined adder tree.
By the worst-case growth bound (the sum of the magnitudes of the taps),
``|y| <= 2048 + N/2 <= 2051``, so y is a 13-bit two's-complement number. In
biphase-L mode the I branch output is ``y_I >>> 1``.

7.4 Carrier rotator
-------------------

The carrier phase index is ``phi = P[31:22]`` (10 bits), from the phase
read for the slot. A quarter-wave table of 256 entries holds

::

    T[i] = round(4095 * sin(2 pi (i + 0.5) / 1024)),   i = 0 .. 255

and the sine of a phase index with quadrant ``q = phi[9:8]`` and index
``i = phi[7:0]`` is T[i], T[255 - i], -T[i] and -T[255 - i] for q = 0 to 3.
The cosine is the sine of ``phi + 256`` (modulo 1,024). The rotator
multiplies the sample by ``exp(+j 2 pi phi / 1024)``:

::

    r_I = (y_I * cos - y_Q * sin + 2^11) >>> 12
    r_Q = (y_I * sin + y_Q * cos + 2^11) >>> 12

By the growth bound ``|r| <= 4101``, a 14-bit two's-complement number.

7.5 Gain stage
--------------

The gain is ``g = G[27:16]``, a 12-bit unsigned fraction of full scale.

::

    e_I = (r_I * g + 2^10) >>> 11
    e_Q = (r_Q * g + 2^10) >>> 11

By the growth bound ``|e| <= 8201``, within a 15-bit two's-complement
contribution.

7.6 Satellite accumulators
--------------------------

Four complex accumulators sum the contributions of the paths of each
satellite, ``A_s = sum over beacons b of e(path {b, s})``, for every path
that the frame processes (replayed paths included). By the growth bound
``|A_s| <= 32 x 8201 = 262,432 < 2^19``, so the 20-bit sums never
overflow. At the end of a complete frame the sums are copied to
``psum_data`` (section 4.4).

8 Top datapath
==============

8.1 Epoch timing
----------------

``epoch_strobe`` is registered at the west edge. An epoch is the first
rising edge at which ``epoch_strobe`` is sampled 1 after it was sampled 0.
If the epoch is sampled at edge E, every partition begins cycle 0 of its
new frame at edge E + 3, and ``frame_start`` (with ``frame_swap`` when a
swap is armed) reaches every partition in the same cycle. EPOCH_COUNT
counts every epoch. OFFGRID_COUNT counts every epoch, while the partitions
run, that cuts a frame short.

8.2 Crossbar
------------

The crossbar is built as four slices, one beside each partition. Slice g
registers partition g's ``psum_data`` when ``psum_valid`` is 1, before any
arithmetic, and the running sums pass north one slice a cycle. Channel n
is

::

    X_n = sum over g, s with enable[g][n][s] of  psum[g][s] * 2^k[g][n][s]
    dacN = saturate16((X_n + 2^6) >>> 7)

for the I and Q sums alike, where ``k`` (0 to 7) is the crosspoint's gain
exponent and ``saturate16`` clamps to -32,768 .. 32,767. A gain exponent
of 7 passes a partial sum at unity, so every LSB of a path's contribution
reaches the channel. The crosspoint
registers sit beside their slices. The register file writes them over a
narrow internal bus.

8.3 Output stage
----------------

``dacN_i``, ``dacN_q`` and ``dacN_frame`` leave from registers. They change
eight cycles after ``psum_valid``: when ``psum_valid`` is 1 in the cycle
that begins at edge X, the new samples appear and ``dacN_frame`` is 1 in
the cycle that begins at edge X + 8. ``dacN_frame`` is 1 for that cycle
only, and the samples hold until the next frame.

8.4 Latency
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

9 Registers
===========

The APB slave decodes ``apb_paddr[11:2]``. Every register is 32 bits.
An access to an address not listed, or a write to a read-only register,
completes with ``apb_pslverr`` set, reads 0 and writes nothing. The
following table lists the registers.

====================== ====== ========== ==================================================
Address                Name   Access     Contents
====================== ====== ========== ==================================================
0x000                  ID            RO  0x4642_5347
0x004                  STATUS        RO  bit 0 running, bit 1 armed, bit 2 active bank,
                                         bit 3 holding commands behind an ARM
0x008                  EPOCH_COUNT   RO  epochs since core reset, wraps
0x00C                  OFFGRID_COUNT RO  epochs off the grid while running, saturates
0x010                  DROPPED_COUNT RO  commands dropped for their opcode or target,
                                         saturates
0x100 + 0x10 g + 4 n   XP_g_n        RW  crosspoints of partition g into channel n: bit
                                         4s+3 enable, bits 4s+2:4s gain exponent k, for
                                         satellite s; reset value 0
====================== ====== ========== ==================================================

A register write reaches clk_core through a four-phase handshake, and
``apb_pready`` rises once the core has taken it. Reads return the value
at the moment the core takes the request.

10 Sizes and sign-off figures
=============================

The cell estimates are 18,000 a partition and 13,000 at the top. The
limits allow 1.5 times ``cells``, which is twice the estimate. The placed
cell count is the figure held to the estimate. ``INTERP_SPAN`` is planned
at 4 and is set, within 3 to 6, after the first synthesis.

The sustained testbench run prints ``FIGURE frame_cycles``, ``FIGURE
active_paths``, ``FIGURE epoch_latency_cycles`` and ``FIGURE
epoch_latency_spread_cycles``, which the top's limits hold to 260, 512,
290 and 0.
