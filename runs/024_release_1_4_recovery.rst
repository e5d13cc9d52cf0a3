.. ===========================================================================
.. 024_release_1_4_recovery.rst : release 1.4, partition power recovery
.. ===========================================================================

=====================================================================
024 Release 1.4: power recovery in the partition
=====================================================================

1 Change
========

Release 1.4 applies ``eco/power.patch`` to copies of the partition's RTL
after release 1.2's patch, sets REVISION 0x14, lays the partition out again
inside release 1.2's outline and pins (``eco/recovery.mk``), and makes
0x14 at the top by a second metal-only change on release 1.3's routed top
(``eco/recovery_top.mk``). Builds go to ``build/recovery``. The fixes and
the layout are described in the integration notes, section 12; run 023
estimated the savings before the patch.

The patch changed twice after run 023. F1 first skipped any read of the
address that the message macro had read last; in the four-state bench run
of the routed netlist (``epochs``) a read of a path-state word that the
host never wrote carried an unknown address into that held address, so F1
now skips only the slot's second read where it is the word just read. F3
first put stage 0 with the odd ages, which kept that gate open in almost
every cycle; stage 0 now sits with the even ages.

2 Partition layout
==================

The first layout, with release 1.1's scripts alone, came out larger than
release 1.2's (1,465.92 um wide, since the floorplan sizes the core from
the cell area) and failed ``[frozen]`` on the outline, pins and pin order.
The floorplan now takes release 1.2's core, and a stage after the grid
puts the signal pins on their released shapes. The tree builder's own tree
moved the port registers' clock by up to 145 ps against release 1.2's, so
release 1.2's registers and clock gates are placed where release 1.2 had
them and its clock tree is rebuilt from its buffers, nets and non-default
rules. A first layout of that kind resized 39 registers to release 1.2's
sizes before the scan stitch, which takes one scan-flop size only, so
those registers were left out of every chain; the shift power run found
them (39 flops that never toggle in shift), and the seed stage now keeps
the netlist's sizes. The current-density check then found eight released
buffers that drove nothing, whose sinks had all moved behind the new
gates; the clone stage now removes them.

3 Results
=========

The following table gives the figures of both levels against release 1.3
(runs 021 and 022). Slack and power are sign-off's; the flat figures are
the project's own (``make recovery-checks``), which read the kit's later
cell Liberty.

=================================== ================== ==================
Figure                              Release 1.3        Release 1.4
=================================== ================== ==================
Partition power, func typical       13.20 mW           12.196 mW
Block power, func typical           58.46 mW           54.442 mW
Partition setup / hold              +0.704 / +0.053 ns +0.685 / +0.047 ns
Top setup / hold                    +1.626 / +0.068 ns +1.626 / +0.068 ns
Flat hold between levels, fast      +0.052 ns          +0.162 ns
Flat setup between levels, slow     -                  +1.886 ns
Partition spares                    143 (release 1.2)  132
Top cells added, removed, moved     -                  0, 0, 0
=================================== ================== ==================

Power by corner and mode in the layout tool's convention
(``make recovery-power-compare``, which reads the sign-off runs' activity
and parasitics) is given in the following table.

======= ======== ============= ============= =========== ===========
Mode    Corner   Block 1.3     Block 1.4     Part. 1.3   Part. 1.4
======= ======== ============= ============= =========== ===========
func    slow     40.462 mW     37.756 mW     9.136 mW    8.459 mW
func    typical  49.494 mW     46.220 mW     11.201 mW   10.383 mW
func    fast     61.749 mW     57.545 mW     14.024 mW   12.973 mW
shift   slow     34.496 mW     34.892 mW     5.686 mW    5.782 mW
shift   typical  42.614 mW     43.097 mW     7.073 mW    7.190 mW
shift   fast     53.134 mW     53.697 mW     8.938 mW    9.075 mW
capture slow     7.794 mW      7.287 mW      1.732 mW    1.605 mW
capture typical  9.439 mW      8.825 mW      2.107 mW    1.953 mW
capture fast     11.792 mW     11.003 mW     2.641 mW    2.444 mW
======= ======== ============= ============= =========== ===========

The partition's saving at func typical in that convention, by unit, is
0.30 mW in the schedule macro (F2), 0.20 mW in the message macro (F1),
0.26 mW in the sequencer (F3) and 0.05 mW in the rotator (F4), against
0.03 mW more in the chip generator for the held words and 0.01 mW more in
the clock gates. By class, memories fall by 0.50 mW, registers by 0.29 mW
and clock buffers by 0.03 mW.

4 Checks
========

Both configurations give SIGNOFF PASS with their frozen tables and power
goals (``--record`` runs). The proof from reset passes (induction of length
4) and fails on its three planted enables; the bench passes on the RTL with
every checker count above zero and each of 18 planted faults caught by its
own assertion, passes on both routed netlists, and fails on release 1.3's
routed top at the first STATUS read. The routed netlists are proved equal
to the RTL copy, and the top against release 1.3's RTL differs only at
``response_data`` bits 8, 9 and 10. Scan shift, the memory idle check,
flat timing and the held-layer and GDS comparisons pass, and the abstract
equals release 1.2's.

The following checks fail and stay in ``make signoff`` as listed misses.

* ``recovery-interface``: the interface misses the 10 ps bounds
  (integration notes, section 12.3).
* ``recovery-eq-release`` and ``recovery-eq-selftest``: the partition's
  registers do not pair one to one with release 1.3's RTL (439 have no
  partner of the same name), so its register-by-register sweep is
  inconclusive; the proof from reset stands in.
* ``recovery-timing-compare``: the timing trace agrees with sign-off within 1.74 ps on 8,167 traced paths, above its 1 ps bound, on paths through the partition's slow view; and 15 falls at the partition's clock pin (min_period, up to 283 ps at the slow corner, to +0.383 ns, and pulse_width, 46 ps) come from the view's own clock-pin arcs, which the trace does not follow. Every other worst slack is within 0.1 ps of release 1.3's, but for setup in shift and capture at ``response_data[10]`` on the new wire of bit 10 (180 ps lower at the slow corner, +2.514 ns) and at the partition's scan inputs.

5 Sign-off excerpts
==================

The last lines of the two ``--record`` runs of the release layouts follow.

.. code-block:: text

    PASS  slack        63 of 63 items passed, 110 s
    PASS  frozen       4 of 4 items passed, 120 s
    PASS  power        3 of 3 items passed, 424 s
    PASS  drc          3 of 3 items passed, 1126 s
    PASS  goals        2 of 2 items passed, 0 s
    figures: bench_frame_cycles=260 bench_active_paths=512 bench_epoch_latency_cycles=287 bench_epoch_latency_spread_cycles=0 synth_cells=9962 die_area_um2=1.0704e+06 core_area_um2=1.0538e+06 cell_area_um2=2.62e+05 wire_length_um=7.99
    SIGNOFF PASS beacon_group_recovery: 31 passed; not applicable: levels, faults, record
    PASS  slack        72 of 72 items passed, 140 s
    PASS  frozen       15 of 15 items passed, 217 s
    PASS  power        5 of 5 items passed, 523 s
    PASS  drc          3 of 3 items passed, 1225 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        11 of 11 items passed, 0 s
    figures: bench_frame_cycles=260 bench_active_paths=512 bench_epoch_latency_cycles=287 bench_epoch_latency_spread_cycles=0 synth_cells=23099 die_area_um2=5.8659e+06 core_area_um2=5.6571e+06 cell_area_um2=5.2739e+05 wire_length_um=2
    SIGNOFF PASS fayette_core_recovery: 32 passed; not applicable: faults, record

Pictures: ``runs/pictures/beacon_group_recovery_route.png`` (the routed
partition) and ``runs/pictures/fayette_core_recovery.png`` (the wires of the
top's change by the register bank).
