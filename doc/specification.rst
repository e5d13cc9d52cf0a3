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

Three modes are timed. In ``func``, ``scan_en`` and ``test_mode`` are 0. In
``shift``, both are 1 and every clock port runs at 25 MHz. In ``capture``,
``scan_en`` is 0, ``test_mode`` is 1 and every clock port runs at 25 MHz.
The partition has only ``clk_core``, and receives ``rst_core_n`` already
synchronized by the top.

2.2 Resets
----------

The outcome of each reset at the ports, and each reset's minimum length, are given in the Fayette-BSG interface, section 2.1.

2.3 Reset of the shared logic
-----------------------------

The reset of the logic that spans two domains is given in the Fayette-BSG interface, section 2.2.

3 Ports
=======

The ports of both levels are listed in the Fayette-BSG interface, section 3.

3.1 Top
-------

The top's ports, their budgets and the scan chains are given in the Fayette-BSG interface, section 3.1.

3.2 Partition
-------------

The partition's ports are given in the Fayette-BSG interface, section 3.2.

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
frame start that carries a bank swap (Fayette-BSG interface, section 4.4). While idle it makes
no read and no write-back and emits nothing, and it performs host writes
in any cycle.

``frame_start`` and ``frame_swap`` are sampled at the rising edge that
ends cycle c. Cycle 0 of the new frame is then the cycle after c + 1.
``frame_start`` sampled in cycle 258 is on the grid, because the frame
would have restarted at the same edge anyway. Sampled in cycle 259, a
frame start completes the running frame and cuts the next one after its
cycle 0. A frame start in any other cycle cuts the running frame short,
and cycle c + 1 is its last cycle. ``frame_start`` is never 1 in two
consecutive cycles.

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

================ ============================
Bits             Field
================ ============================
40s+19 : 40s     I sum of satellite s
40s+39 : 40s+20  Q sum of satellite s
================ ============================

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

Each macro's ``A_MEN`` is the port's enable register gated with
``~scan_en``, so that the memories stay idle in ``shift`` (release 1.2,
section 12). ``A_WEN``, ``A_REN`` and ``A_DIN`` are not gated, because the
macro ignores them while ``A_MEN`` is 0.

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

The host stream, the command format, the scheduler, the arm and the bank swap are given in the Fayette-BSG interface, section 4.

6.1 Stream
----------

See the Fayette-BSG interface, section 4.1.

6.2 Commands
------------

See the Fayette-BSG interface, section 4.2.

6.3 Command scheduler
---------------------

See the Fayette-BSG interface, section 4.3.

6.4 Arm and bank swap
---------------------

See the Fayette-BSG interface, section 4.4.

6.5 Requests that meet
----------------------

See the Fayette-BSG interface, section 4.5.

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

Epoch detection is given in the Fayette-BSG interface, section 5.1.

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

The output stage is given in the Fayette-BSG interface, section 5.2.

8.4 Latency
-----------

The latency from an epoch to the first output of the new epoch is given in the Fayette-BSG interface, section 5.3.

9 Registers
===========

The registers are given in the Fayette-BSG interface, section 6.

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

11 RTL freeze
=============

The RTL is frozen at commit ``cb2ff55``. That RTL passes every run of
the bench with 100% of lines and 99% of branches covered at both levels,
and it is the RTL of both routed levels and of their sign-off runs. Every
later change of the RTL names, in its commit, the sign-off report, review
finding or failing test that calls for it.

Release 1.2 leaves ``rtl/`` as frozen. Its one change is a patch in
``eco/`` that the build applies to a copy of ``beacon_group.sv``, and the
routed layouts of release 1.1 take it as a logic ECO (section 12).

Release 1.3 also leaves ``rtl/`` as frozen. Its change is a second patch in
``eco/``, applied to a copy of ``register_bank.sv`` after release 1.2's
patch, and release 1.2's routed top takes it as a metal-only change with
release 1.2's spare cells (section 12). The partition is release 1.2's.

The one later change in ``rtl/`` itself is in the access checks of
``memory_port`` (commit ``fb5066f``), which reach no logic. Synthesis gives
every release's netlists unchanged from it, and the patches of releases
1.2 and 1.4 carry the same changes at the new lines (section 12).

12 Record of changes
====================

The following table lists the changes after RTL freeze.

======= ================================== =====================================================
Release Change                             Reason
======= ================================== =====================================================
1.2     Each memory's ``A_MEN`` is gated   Release 1.1's power by corner and mode (runs 017 and
        with ``~scan_en`` in               018): in shift the memories are enabled on random
        ``beacon_group`` (five gates a     chain data, about a fifth of the block's shift
        partition). Functional and         power, so that shift at the fast corner (65.14 mW)
        capture behaviour is unchanged.    is above func (61.65 mW). A tester supplies shift
                                           power.
1.3     STATUS bits 15:8 are REVISION,     Release 1.2 changed the block's netlist and its
        read-only: the release as two BCD  behaviour in test, yet software and a test program
        digits, 0x13 in release 1.3.       read the same ID and STATUS from every release, so
        Releases 1.0 to 1.2 read 0x00      they cannot tell which release they are on. A block
        there. No other register or bit    that takes metal-only changes needs its release
        changes, and a write to STATUS     readable at its registers, and the change that adds
        still completes with               the field is itself the first metal-only change.
        ``apb_pslverr``, reads 0 and
        writes nothing.
-       The access checks of               In shift and capture every partition input comes
        ``memory_port`` judge ``func``     from a scan flop, and the host-request check fired
        alone (``scan_en`` and             on random write-port inputs, in capture too once
        ``test_mode`` 0), for which        shift was exempted, although no macro gets two
        ``memory_port`` takes the          accesses in a cycle in either mode (Fayette-BSG
        partition's ``test_mode``. Commit  interface, section 3.3). Synthesis gives the same
        ``fb5066f``, in ``rtl/`` itself.   netlists, so every layout stays as released.
======= ================================== =====================================================

