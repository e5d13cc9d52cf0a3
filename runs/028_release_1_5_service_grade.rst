.. ===========================================================================
.. 028_release_1_5_service_grade.rst : power, current density and drop in service
.. ===========================================================================

=====================================================================
028 Release 1.5: the grade at the service load
=====================================================================

1 Purpose
=========

Release 1.4's drop and current-density margins rested on the testbench's
sustained workload, in which frames run in 29% of the cycles, and on the
static timer's macro model. This run measures power, current density and
drop on release 1.4's routed layouts at six service loads, with frames back
to back, each partition instance at its own activity and the macros priced
per counted access. Every figure comes from the ``service-*`` targets in
the working build (``build/service``), on commits ``1b8c6a3`` to
``18f78df``. No layout was built.

2 Loads and window
==================

The model wrote six loads (integration notes, section 13.1), each of which
passed the testbench on the RTL with 68 samples checked and 0 mismatches.
The gate-level runs of release 1.4's top with four partitions took 57 to
105 s each on one thread and about 1 GB, three runs a load, 7 min for all
19 runs on four threads. Every window holds frames 1 to 68 of the first
epoch (17,680 cycles) and passed the window check. The following table
gives the accesses of one partition over the window.

============ ======================== ================ ================
Load         Path-state reads /       Message reads    Schedule reads
             write-backs, each macro
============ ======================== ================ ================
typical      8,704 / 8,704            8,979 to 9,589   3,264
oqpsk        8,704 / 8,704            8,976 to 9,248   4,352
biphase      8,704 / 8,704            9,112 to 9,938   2,176
unequal      8,704 / 8,704            9,112 to 9,414   2,176 to 4,352
spread       8,704 / 8,704            9,384 to 9,724   3,264
crosspoint   8,704 / 8,704            9,112 to 9,588   3,264
============ ======================== ================ ================

The host writes 22 or 23 words into each path-state macro over the window,
one a partition a frame. No cycle is enabled without an access.

3 Calibration
=============

On the sustained workload the chain gave the following against sign-off's
release 1.4 runs (``make service-calibration``).

.. code-block:: text

    PASS duty g_state[0].u_sram.u_macro.A_MEN  0.300501 counted, 0.300546 sign-off (-0.015 %)
    PASS duty u_schedule_sram.u_macro.A_REN  0.053098 counted, 0.053143 sign-off (-0.084 %)
    PASS partition power                     12.234 mW, sign-off 12.196 mW (+0.31 %)
    PASS block power                         54.621 mW (top 5.685 + 4 x 12.234), sign-off 54.442 mW (+0.33 %)
    service calibration: PASS

A first pass gave the block +0.56%, because a flop's unconnected inverted
output took the timer's own propagation. It now takes its partner net's
rate and the complement of its duty, as sign-off's pin table does.

4 Power
=======

The worst load is ``oqpsk`` at every corner. The following table gives the
block in func, the macros priced per access, with the timer's own figure
beside it (``make service-power``, 105 timer sessions in 16 min on four
threads).

======= ================= ================= =================
Corner  Sustained         Typical load      oqpsk (worst)
======= ================= ================= =================
slow    63.09 (44.47)     157.45 (137.60)   159.26 (139.00)
typical 76.57 (54.48)     190.05 (167.84)   192.27 (169.57)
fast    95.98 (67.81)     241.00 (211.53)   243.84 (213.72)
======= ================= ================= =================

Figures are in mW, the timer's in brackets. A path-state macro draws
7.42 mW at typical on the typical load at its Liberty energy, against
6.30 mW in the timer, which puts 24% of the cycles in the simultaneous
read-and-write state and 25% in the enabled idle state where the counts
give 49% reads, 49% writes and neither of the others.

5 Current density and drop
==========================

Every segment passed on every load and instance (``make
service-grid-current service-clock-current service-signal-current``). The
following lines are from the supply check.

.. code-block:: text

    PASS beacon_group VDD Metal1:cell        0.0485 mA on 0.16 um, limit 0.0685 mA, margin 29.2% at (720.070, 461.822), set by biphase/u_group0
    PASS beacon_group macro pins             808 ports, worst 0.2378 mA on g_state[1].u_sram.u_macro/VSS! (Metal4 2.81 um at 775.63, 306.18), limit 2.4051 mA, margin 90.1%, set by unequal/u_group3; 0 over
    PASS fayette_core macro pins             152 ports, worst 2.3919 mA on u_group2/VDD (TopMetal1 4.00 um at 1605.10, 1562.60), limit 25.6768 mA, margin 90.7%, set by oqpsk/top; 0 over
    PASS drop VDD                            0.774 (beacon_group) + 0.631 (fayette_core) = 1.405 mV (0.1171% of 1.2 V), at most 36 mV
    PASS drop VSS                            0.886 (beacon_group) + 0.634 (fayette_core) = 1.520 mV (0.1267% of 1.2 V), at most 36 mV
    service grid current: PASS

The signal-net check took 14,502 partition nets and 30,031 top nets at
every corner, with none unmatched and none without activity; the worst is
the partition's ``_00535_`` at 56.7% (average, typical corner, biphase
load on ``u_group0``). The clock nets' smallest margin is 70.1% (RMS,
partition, fast corner). Section 13.5 of the integration notes gives the
table of margins.

6 Result and open points
========================

Nothing failed, so release 1.5 keeps release 1.4's layouts and no
``grade`` configuration was made. The cell stub at 29.2% is the grade's
smallest margin. Not checked: shift and capture at the service load,
second-order steps, swaps and APB transfers in the window, and a second
seed. The signal check judges every resistor at the narrowest layer of its
net, and the clock check counts one direction of each net's average.
