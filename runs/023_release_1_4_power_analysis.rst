.. ===========================================================================
.. 023_release_1_4_power_analysis.rst : release 1.2 partition power, by fix
.. ===========================================================================

=====================================================================
023 Release 1.4: power of release 1.2's partition, fix by fix
=====================================================================

1 Purpose
=========

Release 1.4 must bring each partition from 13.20 mW to at most 12.46 mW
in sign-off's ``power_mw`` (func, typical corner, sustained workload), a
saving of 0.74 mW, with the top's 5.66 mW unchanged (design review, R28).
This run breaks release 1.2's partition power down by unit and class and
estimates the saving of each fix of ``eco/power.patch`` before the RTL
changes and before any layout. No layout was run. Every figure is the
partition's own, and every table below is written by the analysis script.

.. code-block:: sh

    python3 eco/power_analysis.py             # tables in build/recovery/analysis
    python3 eco/power_analysis.py --reuse-bench

A whole run takes 4 minutes on 4 threads, most of it the bench build.

2 Method
========

The inputs are release 1.2's routed partition netlist, sign-off's
activity table of the sustained workload, the static timer's reference
session on that table (13.202 mW, sign-off 13.201 mW) and the layout
tool's sessions of every corner and mode from ``make eco-power``.
Registers and clock gates take the unit of their RTL instance name.
Synthesis names logic cells by number, so each logic cell takes the unit
whose registers, gates or macro pins it feeds, counted over its fan-out
cone. Clock buffers are every buffer reached from ``clk_core`` through
buffers and gates, and their power is also divided among the units of
the sinks below each buffer.

The memory accesses come from the bench's ``+test=workload`` run on
release 1.3's RTL (release 1.2's partition), with the counter
``tb/eco/recovery_count.sv`` bound into every partition. The counter
also replays the skip rules of F1 and F2 and the load enables of F3 and
F4 cycle by cycle, as the patch writes them. Counts are ``u_group0``'s,
whose activity sign-off uses. The script fails unless the counted
``A_MEN`` and ``A_REN`` of every macro give sign-off's duty within 0.2%.
All five give it exactly (message ``A_REN`` high in 3,225 of 11,168
cycles, duty 0.288816).

Each fix is then estimated by a static timer session on sign-off's table
with the pins that the fix changes set anew: ``A_MEN`` and ``A_REN`` of a
macro whose reads are skipped, and the clock pins of the flops that a new
gate closes, at the counted open cycles. These sessions define no clock,
because the timer gives every pin of the ungated clock tree the clock's
activity in place of the table's. On the unchanged table they give
13.202 mW. Added cells are priced from cells of the same kind in the
reference session, and the leaf clock nets that a gate silences from the
leaf buffers' power per sink. The following table gives these prices.

=============================================== =================
Price (static timer, func, typical)             Value
=============================================== =================
Flop on an ungated leaf, output quiet (median)  5.05 uW
Leaf clock net and buffer, per sink             0.90 uW
New gate, its clock pin and the buffer below    4.01 uW
Logic cell (mean)                               0.12 uW
Flop in shift, random chain data (median)       2.00 uW
Clock gate in shift (median)                    1.53 uW
=============================================== =================

3 Workload
==========

The sustained run lasts 11,168 cycles. The sequencer runs frames in
3,276 of them (29.3%, 12.6 frames). The rest is the host load before the
first epoch, with 490 host-write cycles, in which no slot runs. Sign-off's
figure therefore rewards every gate that closes when no slot is in
flight. In ``u_group0`` 15 beacons are OQPSK and 17 biphase-L (757 and
856 slots). No epoch cut a frame.

4 Power by class and unit
=========================

Registers take half of the partition, and the clock tree a sixth. The
following table gives the classes (static timer, func, typical).

========================= ====== =========== ========== ======= ======
Class                     Cells  Internal    Switching  Total   Share
                                 (mW)        (mW)       (mW)    (%)
========================= ====== =========== ========== ======= ======
Registers                 1,946  6.252       0.225      6.479   49.1
Clock gates               31     0.098       0.011      0.108   0.8
Clock buffers             398    0.809       1.319      2.128   16.1
Memories                  5      2.877       0.000      2.878   21.8
Logic                     7,505  0.318       0.573      0.892   6.8
Hold and repair buffers   3,742  0.206       0.488      0.694   5.3
Ties, diodes, spares      1,226  0.023       0.000      0.023   0.2
Total                     14,853 10.583      2.615      13.202  100.0
========================= ====== =========== ========== ======= ======

The macros draw 0.744, 0.760 and 0.758 mW (path-state words 0 to 2),
0.305 mW (message) and 0.311 mW (schedule). The following table gives
the units. Each unit's own cells are in the total. The clock tree's
share is the part of the clock tree row that serves the unit's sinks.

=========================== ====== ======= ========== ============ =========
Unit                        Cells  Total   Registers  Clock tree   Layout
                                   (mW)    (mW)       share (mW)   tool (mW)
=========================== ====== ======= ========== ============ =========
Sequencer                   450    1.009   0.992      0.396        0.676
Trajectory stepper          401    0.386   0.368      0.105        0.345
Chip generator              1,551  0.521   0.429      0.155        0.411
Pulse interpolator          996    0.965   0.826      0.233        0.694
Carrier rotator             4,169  2.086   1.616      0.447        1.563
Gain stage                  1,216  0.918   0.724      0.207        0.709
Satellite accumulators      974    0.487   0.405      0.096        0.341
Memory ports                3,934  1.417   0.745      0.278        1.208
Macros (five)               5      2.878   0          0            2.897
West-edge input registers   374    0.386   0.373      0.210        0.264
Clock tree                  398    2.128   0          (divided)    2.081
Spare cells and diodes      385    0.023   0          0            0.011
Total                       14,853 13.202  6.479      2.128        11.201
=========================== ====== ======= ========== ============ =========

The partition's own logic outside the units (the memory enable gates of
release 1.2, the input buffers) feeds the memory ports and the west-edge
registers and is counted there.

5 Corners and modes
===================

The layout tool counts the flops' clock pins about 18% below the static
timer, so its typical func figure is 11.20 mW. The following table gives
its totals and its split by class.

======= ======= ======== ========= ======== ========= ======== ======== ========
Mode    Corner  Total    Registers Gates    Clock     Memories Logic    Hold and
                (mW)     (mW)      (mW)     buffers   (mW)     (mW)     repair
                                            (mW)                        (mW)
======= ======= ======== ========= ======== ========= ======== ======== ========
func    slow    9.136    3.673     0.074    1.690     2.424    0.679    0.587
func    typ     11.201   4.584     0.098    2.081     2.897    0.838    0.693
func    fast    14.024   5.653     0.117    2.539     3.855    1.033    0.815
shift   slow    5.686    3.162     0.038    0.724     0.419    0.620    0.718
shift   typ     7.073    3.958     0.049    0.895     0.543    0.764    0.858
shift   fast    8.938    4.899     0.061    1.097     0.913    0.941    1.018
capture slow    1.732    0.695     0.014    0.318     0.460    0.131    0.113
capture typ     2.107    0.862     0.018    0.391     0.545    0.158    0.131
capture fast    2.641    1.064     0.022    0.477     0.725    0.196    0.154
======= ======= ======== ========= ======== ========= ======== ======== ========

6 Clock gates and flops on no gate
==================================

Every gate is a wrapper's ``sg13g2_slgcp_1``, and synthesis added none.
A gate's open share is the toggle rate of its ``GCLK`` against
``clk_core`` over the whole run. The gates opened by slot tokens are
open in 14.4% of the cycles, which is 49% of the running cycles. The
following table gives each gate with the flops behind it.

=================================== ============== ====== ======= ======
Gate (RTL instance)                 Unit           Flops  Spare   Open
                                                          flops   (%)
=================================== ============== ====== ======= ======
u_stepper.u_line                    stepper        190    2       14.5
u_stepper.u_slot                    stepper        22     0       14.4
u_chip_generator.u_chips            chip gen.      24     0       14.4
u_chip_generator.u_fetch            chip gen.      58     1       14.4
u_chip_generator.u_high             chip gen.      42     1       14.4
u_chip_generator.u_low              chip gen.      97     2       14.4
u_rotator.u_held                    rotator        52     1       14.4
u_rotator.u_phase_early             rotator        10     0       14.4
u_rotator.u_phase_late              rotator        10     0       14.4
u_rotator.u_phase_middle            rotator        10     0       14.4
u_rotator.u_result                  rotator        28     0       14.4
u_gain.g_carry[0..5].u_gain         gain stage     6 x 12 0       14.4
u_accumulators.g_entry[0..7].u_sum  accumulators   8 x 20 0       3.6
u_accumulators.u_psum               accumulators   160    0       0.1
g_state[0..2].u_port.u_data         memory ports   3 x 64 0       15.6
u_message_port.u_data               memory ports   32     0       0.3
u_schedule_port.u_data              memory ports   32     3       0.6
=================================== ============== ====== ======= ======

758 of the 1,959 flops hang on ungated leaves and draw 4.83 of the
6.48 mW of registers. The following table gives them by unit.

=========================== ====== =========== =============
Unit                        Flops  On no gate  On no gate
                                               (mW)
=========================== ====== =========== =============
Sequencer                   162    162         0.992
Chip generator              254    33          0.156
Pulse interpolator          123    123         0.826
Carrier rotator             309    199         1.392
Gain stage                  152    80          0.586
Satellite accumulators      345    25          0.184
Memory ports                311    55          0.306
West-edge input registers   78     78          0.373
Spare flops                 13     3           0.017
=========================== ====== =========== =============

The ungated flops of the rotator are ``sample_reg``, ``sine``,
``cosine`` and both multipliers' partial products and products. Those of
the chip generator are the mode table and ``step_oqpsk``.

7 Memory accesses
=================

A read is held when its data is already on the macro's output (the
macro's last read, no write since), or for schedule words 0 and 1 in the
register that the same beacon's earlier slot loaded. A read is unused
when no later stage reads it: schedule word 1 of a biphase-L beacon, and
the message window's second word when the window does not cross into it
(these are also repeats of the first word, so they are among the held
reads). The following table gives the counts of the run and the reads
per running frame.

================== ====== ====== ====== ======= ======= ====== ====== =======
Macro              Reads  Reads  Write- Host    Held    Unused Needed Liberty
                   per    (run)  backs  writes                        energy
                   frame         (run)  (run)                         (mW)
================== ====== ====== ====== ======= ======= ====== ====== =======
Path-state word 0  128.1  1,614  1,613  129     0       0      1,614  2.272
Path-state word 1  128.1  1,614  1,613  129     0       0      1,614  2.272
Path-state word 2  128.1  1,614  1,613  129     0       0      1,614  2.272
Message            256.0  3,225  0      37      2,437   1,391  788    1.014
Schedule           256.0  3,225  0      66      1,776   856    593    1.026
================== ====== ====== ====== ======= ======= ====== ====== =======

Of the message reads, 75.6% return the word that the macro read last.
86% of the second-word reads repeat the first word, and most first-word
reads repeat the word that the beacon's previous satellite slot read. Of the
schedule reads, 1,209 of 1,613 word-0 reads and 567 of the 757 OQPSK
word-1 reads are held, and 856 word-1 reads are for biphase-L beacons.
The path-state reads are all needed.

The last column prices the counted accesses at the macro Liberty's
``A_CLK`` energy (49.63 pJ a read and 63.44 pJ a write of a 256x64
macro, 26.01 pJ a read of a 256x32). For the five macros that is 8.86 mW,
against the 2.88 mW of the static timer and of sign-off. The timer
evaluates the Liberty's ``when`` states from the pins' duties as if they
were independent, and here ``A_REN`` and ``A_WEN`` are high only with
``A_MEN``, so it counts each read or write at the ``A_MEN`` duty (0.29
to 0.30) of its energy. The message macro gives 0.292 x 0.997 x 0.289 x
133.12 MHz x 26.01 pJ = 0.291 mW for reads, which is the timer's figure.

8 Cell sizes
============

The following table gives the masters of the flops, clock buffers and
gates, with their Liberty clock-pin energy where the cell has one.

=============== ================ ====== ============= ========= ========
Kind            Master           Count  Clock pin     Internal  Total
                                        (pJ a cycle)  (mW)      (mW)
=============== ================ ====== ============= ========= ========
Flop            sg13g2_sdfrbp_1  1,919  0.0210        6.103     6.312
Flop            sg13g2_sdfrbp_2  40     0.0210        0.172     0.190
Clock buffer    sg13g2_buf_2     243    -             0.341     1.120
Clock buffer    sg13g2_buf_4     72     -             0.148     0.348
Clock buffer    sg13g2_buf_8     53     -             0.126     0.245
Clock buffer    sg13g2_buf_16    30     -             0.194     0.415
Clock gate      sg13g2_slgcp_1   31     0.0145        0.098     0.108
=============== ================ ====== ============= ========= ========

Repair upsized 40 flops for drive (stepper line 9, path-state write data
9, ``hw_data_reg`` 7, ``slot_valid`` 5 and others). Their clock pin costs
the same as the single drive's. 22 of the 30 ``sg13g2_buf_16`` are the
first buffer below a clock gate, and the others serve the trunk and the
first branches.

9 Savings of the fixes
======================

The following table gives each fix in sign-off's convention on this
workload. The timer saving is the session's fall against 13.202 mW, the
leaf saving is the leaf clock nets that a gate silences, and the added
cells are the gates, flops and logic of the patch. The last column
estimates continuous running, in which every cycle runs frames, with the
skipped reads priced at the Liberty's read energy.

====================== ======== ======== ======== ======== ======== ========== ===========
Fix                    Timer    Leaf     Added    Net      Shift    Capture    Continuous
                       saving   nets     cells    saving   cost     change     running
                       (mW)     (mW)     (mW)     (mW)     (mW)     (mW)       (mW)
====================== ======== ======== ======== ======== ======== ========== ===========
F1                     0.282    0        0.055    0.227    0.018    -0.043     2.520
F2                     0.320    0.005    0.107    0.217    0.035    -0.041     2.777
F3, by parity          0.438    0.085    0.011    0.512    0.003    -0.096     0.295
F3, as patched         0.393    0.076    0.011    0.459    0.003    -0.086     0.113
F4                     0.100    0.020    0.011    0.109    0.004    -0.021     0.060
F1 to F4               1.140    0.110    0.184    1.065    0.060    -0.200     5.648
F1 to F4, as patched   1.095    0.101    0.184    1.012    0.060    -0.190     5.466
====================== ======== ======== ======== ======== ======== ========== ===========

**F1, message repeat skip.** 2,437 of the 3,225 message reads repeat the
macro's last read, so 788 remain. The message macro's ``A_MEN`` duty
falls from 0.292 to 0.074 and its ``A_REN`` duty from 0.289 to 0.071,
which the timer prices at 0.282 mW. The held bit and address add 9 flops
on ungated leaves and a comparator of about 12 cells (0.055 mW). At the
Liberty's energy the skipped reads are 0.755 mW.

**F2, schedule words held and biphase-L word 1 not read.** 2,632 of the
3,225 schedule reads are skipped, 593 remain. The session gives 0.294 mW
at the macro and 0.026 mW in the 32 word-1 flops (loaded in 189 cycles in
place of 1,608) and the 10 word-0 flops (403 in place of 1,608). The
held state adds 16 flops, two gates and about 20 logic cells (0.107 mW).
At the Liberty's energy the skipped reads are 0.816 mW.

**F3, sequencer pipelines gated in two groups.** 111 of the sequencer's
162 flops are the slots' address, flags, satellite and marks. Stage k
loads k cycles after its slot's read request, so stage 0 and the even
ages load in the read-request cycles and the odd ages in the cycles
between them. The patch groups stage 0 with the odd ages, so that group
(67 flops) is open in 3,253 of the 3,276 running cycles and closes only
while no frame runs. Grouping stage 0 with the even ages opens each group
in half the running cycles (1,638 and 1,639), and adds 0.053 mW on this
workload and 0.18 mW in continuous running. Either grouping is correct,
since a group opened more often still loads every live token.

**F4, sine and cosine loaded once a slot.** The 26 flops load in the
cycle after the phase register loads, 1,611 of 11,168 cycles, for one
gate and one flop.

The four fixes save 1.065 mW net (1.012 mW with F3 as patched), against
the 0.74 mW needed. The partition would draw about 12.14 mW and the
block 5.66 + 4 x 12.14 = 54.2 mW, against 55.5 mW. The individual
fixes add up to the combined session, so they do not overlap. On this
workload F3 and F4 take 58% of the saving, and most of it in the load
phase. In continuous running F1 and F2 carry it.

10 Candidates dropped
=====================

The following table gives the candidates that were priced and dropped.

================================ ========= ============ ==========================================
Candidate                        Net       Continuous   Reason
                                 saving    running
                                 (mW)      (mW)
================================ ========= ============ ==========================================
Interpolator, rotator, gain and  1.541     0.003        Busy in 3,246 of 3,276 running cycles, so
accumulator pipelines opened                            only the host window and the load phase
by slot tokens (401 flops)                              close them. The block's func would fall
                                                        below shift at every corner (section 11)
West-edge input registers        0.367     up to 0.378  Port registers. A gate (CLK to GCLK about
loaded with ``hw_valid``                                0.08 to 0.14 ns at the typical corner) moves
(75 flops)                                              their clock arrival, which must stay within
                                                        10 ps of release 1.2's
Interpolator coefficients held   0.023     0.092        ``phase_q`` equals ``phase_i`` in all 856
in the Q half of a biphase-L                            biphase-L Q halves, but 66 flops closed in
slot (66 flops)                                         856 cycles do not pay for a gate
Clock network and sizes          -         -            Switching of wire and pin capacitance is
                                                        1.319 of its 2.128 mW and does not follow
                                                        the size; the fixes already silence
                                                        0.110 mW of leaves. The 150 ps clock-pin
                                                        slew and the port-register arrivals bound
                                                        the rest
================================ ========= ============ ==========================================

11 Shift, capture and the block
===============================

The new gates are opened by ``scan_en`` in shift, and the memories are
already idle there, so shift power cannot fall. Each new flop shifts
random data. F1 to F4 add 26 flops and 5 gates, 0.060 mW a partition at
the typical corner. Capture keeps the workload's toggles per cycle at
40 ns and falls with func. The following table scales the partition's
change to each corner by the layout tool's figures and takes it four
times, against the block's func and shift of run 020.

================================ ======= ========== ========== ========== ========== ==========
Fixes                            Corner  Func       Func       Shift      Shift      Func less
                                         before     after      before     after      shift
                                         (mW)       (mW)       (mW)       (mW)       (mW)
================================ ======= ========== ========== ========== ========== ==========
F1 to F4                         slow    40.46      36.99      34.50      34.69      2.30
F1 to F4                         typ     49.49      45.23      42.61      42.85      2.38
F1 to F4                         fast    61.75      56.41      53.13      53.43      2.98
F1 to F4 and pipeline tokens     slow    40.46      31.96      34.50      34.71      -2.75
F1 to F4 and pipeline tokens     typ     49.49      39.07      42.61      42.88      -3.81
F1 to F4 and pipeline tokens     fast    61.75      48.69      53.13      53.47      -4.77
================================ ======= ========== ========== ========== ========== ==========

With F1 to F4, func stays above shift at every corner by 2.3 to 3.0 mW
(8.6 mW at the fast corner in release 1.2), and func at the fast corner
falls. The pipeline-token gates would take func below shift.

12 What the figures rest on
===========================

* Every saving is an estimate on release 1.2's netlist and parasitics.
  The new gates' trees, placement and repair are not known before the
  layout, and the added cells are priced from similar cells.
* The static timer's macro model counts each access at the ``A_MEN``
  duty of its Liberty energy (section 7). Sign-off's figure for the
  partition's memories is therefore about a third of the Liberty's, in
  every release so far, and F1 and F2 are scored at 0.58 mW where the
  Liberty gives 1.57 mW. The figures that rest on it (the die temperature
  and the current density of the long-life grade) are low by about 6 mW a
  partition on this workload.
* The workload runs frames in 29.3% of its cycles. Fixes that close in
  idle cycles score more than they save in service, and the continuous
  column is the better guide there.
* The layout tool's corner figures scale the typical saving for the
  block check. Shift cost counts the new cells only.
* The counter's replay of F1 to F4 follows the patch's RTL but is not the
  patched RTL. The patched bench and the proofs remain to be run.
