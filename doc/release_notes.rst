.. ===========================================================================
.. release_notes.rst : release notes of Fayette-BSG, by release
.. ===========================================================================

=====================================
Fayette-BSG release notes
=====================================

Each release is named by its commit, since a checkout holds no tags. The
RTL's logic is the same in every release; release 1.2 changes the partition by a
patch applied as a logic ECO, release 1.3 the top by a patch applied as a
metal-only change, and release 1.4 the partition by a patch laid out anew
and the top by a second metal-only change. Release 1.5 keeps release 1.4's
layouts and adds the grade at the service load, and release 1.6 adds the
production test on the same layouts. After release 1.6 the memory ports'
access checks judge ``func`` alone (commit ``fb5066f``), which changes no
netlist (Fayette-BSG specification, section 12), and the top's grid lays
a ``VSS`` and a ``VDD`` TopMetal2 strap 6 um apart in each channel between
the partitions (commit ``d87350a``), so that the kit's space beside wide
TopMetal2 lines (TM2.bR) holds at every top configuration. That changes
the top's supply straps, supply pins and fill in every release's layout,
and no netlist or signal wire; an own rule deck shows the rule in
sign-off (run 032, integration notes, section 3.1).

1 Release 1.6
=============

Release 1.6 of the Fayette-BSG core is commit ``dd7893f``. It keeps
release 1.4's RTL, layouts and configurations, as release 1.5 does, and
adds the block's production test, generated and validated on release 1.4's
routed netlists. Against release 1.5 it adds the following.

* The project's own stuck-at generator (``dft/generate.py`` with its SAT
  part ``dft/sat.py``): a fault list on every pin of every logic cell of
  the top and of each partition instance, collapsed by equivalence, with
  the chain test, tied, unused, redundant, constrained, macro-blocked and
  boundary classes, random and SAT patterns with compaction at a fixed
  seed and thread count, and coverage by level and unit.
* A chain test, a pattern for each reset port, and stuck-at patterns that
  each pulse one clock domain, with the functional inputs held at 0, the
  functional outputs masked and every macro enable loaded at 0.
* March C- over all 256 addresses of all 20 macros through the chains with
  a solid and an alternate background, its reach in bits of every macro,
  and a fault simulation through a model of the macro for the faults at
  the macros' pins.
* Both sets in STIL, a reader that drives the simulator on the routed
  netlists from the STIL alone, serial and parallel loads, the macros'
  contents checked at the end, and the failing cases: planted stuck-at
  faults in netlist copies and planted classes of macro fault in copies of
  the kit's model.
* The timing of the ``scan_en`` and ``test_mode`` trees, which sign-off's
  case analysis hides.
* These steps at the end of ``make signoff``, and the small cases of the
  generator, its solver and the tree timing in ``make ci``.

1.1 Figures
-----------

The following table gives the figures of release 1.6 in run 030
(collapsed faults). Run 031, a clean-checkout ``make signoff`` of commit
``fb5066f``, gave the same patterns and STIL byte for byte.

==================================== =============================================
Figure                               Value
==================================== =============================================
Test coverage, block                 99.12% (fault coverage 96.25%)
Test coverage, top's own cells       99.53% (96.07%)
Test coverage, one partition         98.89% (96.35%)
Faults, collapsed and all            386,330 and 585,636
Stuck-at patterns                    1,685 (1 chain test, 3 reset, 1,681 stuck-at)
Memory test                          5,120 loads, 260,096 of 262,144 cells reached
Test time at 25 MHz                  50.1 ms stuck-at, 152.3 ms memory, 202.4 ms
Validation                           0 mismatches, 20 of 20 macro contents equal
Failing cases                        112 planted faults and 6 macro-fault classes fail
``scan_en`` and ``test_mode`` trees  setup +16.468 ns (slow), hold +0.042 ns (fast)
==================================== =============================================

1.2 Known weaknesses
--------------------

* The chain test classes are structural, 2,316 tie faults at the macros'
  BIST inputs and ``A_DLY`` stay blocked, and 542 faults at the top are
  seen only at the functional ports (integration notes, section 14.3).
* Bits 63 and 62 of path-state word 1 reach no register, so 2,048 cells
  of the block are untested by the memory test (integration notes,
  section 14.4).
* No transition-delay test is offered.

2 Release 1.5
=============

Release 1.5 of the Fayette-BSG core is commit ``18f78df``. It keeps
release 1.4's RTL, layouts and configurations and measures the fifteen-year
grade at the service load, where frames run back to back, in place of the
testbench's sustained workload, in which frames run in 29% of the cycles.
No check failed, so no layout changed. Against release 1.4 it adds the
following.

* Six service loads written by the model and replayed by the testbench
  (typical mix, all OQPSK, all biphase-L, unequal mixes between the
  partitions, high gain and Doppler spread, every crosspoint on), with
  their gate-level activity on release 1.4's routed netlists over 68
  steady frames and a check that every frame holds 128 reads and 128
  write-backs in each path-state macro.
* Power of both levels at every corner in func on every load, each
  partition instance with its own activity and the macros priced per
  counted access at their Liberty energy, after a calibration of the whole
  chain against sign-off's ``power_mw`` of release 1.4.
* Current density of every supply segment, via, macro pin and cell stub
  and of every signal net, and the drop held per level in millivolts of
  the 1.2 V supply, on every load and partition instance.
* The trace of the partition view's clock-pin arcs to the paths and sinks
  that set them, and the cause of the timing trace's disagreement with
  sign-off at the slow corner.
* These steps at the end of ``make signoff`` (eight at a time since commit
  ``69e926f``), and a rule that makes the clean parallel make of release
  1.4's partition wait for release 1.2's layout, which a clean run of
  release 1.4's commit had raced on.

2.1 Figures
-----------

The following table gives the figures of release 1.5 in run 028 (equal in
the clean run 029), at the
worst load beside the sustained workload. Power is func with the macros
priced per access; margins are to the grade's limits at the fast corner.

==================================== =============================================
Figure                               Service, worst load (sustained in brackets)
==================================== =============================================
Power, block, typical / fast         192.3 / 243.8 mW (76.6 / 96.0)
Power, block, sign-off's convention  169.6 / 213.7 mW (54.5 / 67.8)
Power density, block, fast           41.6 mW/mm2 (16.4)
Smallest supply margin               29.2%, partition cell stub (40.7%, top)
Macro supply pin margin              90.1% (99.0%)
Signal net margin                    56.7%, partition ``_00535_``
Drop, VDD / VSS, both levels         1.405 / 1.520 mV (1.123 / 1.224)
==================================== =============================================

2.2 Known weaknesses
--------------------

The service loads come from one model at one seed and leave second-order
steps, message and schedule writes, swaps and APB transfers out of the
window. The signal-net check judges every resistor at the narrowest layer
of its net, and the clock-net check counts one direction of each net's
average current. The README lists the other open points, each with its run.

3 Release 1.4
=============

Release 1.4 of the Fayette-BSG core is commit ``6cae57b``. It draws less
power in the partition, where it did work whose result was never used, with
the function, the cycle timing and every limit as in release 1.3, and
STATUS.REVISION reads 0x14. Against release 1.3 it adds the following.

* The patch ``eco/power.patch``, applied by ``make`` to copies after
  release 1.2's patch: the message macro's second read of a slot is skipped
  where it is the slot's first word, schedule words 0 and 1 are held with
  their beacon for its four satellite slots and word 1 is never read for a
  biphase-L beacon, the sequencer's per-age slot copies load behind two
  clock gates only when a token moves into them, and sine and cosine load
  once a slot. REVISION 0x14 comes from ``eco/revision14.patch``, and one
  RTL copy serves both levels.
* A new synthesis and layout of the partition inside release 1.2's outline
  and pins, with release 1.2's registers in their places and its clock
  tree rebuilt from its buffers, places, nets and rules, and 132 spare
  cells of its own. The abstract equals release 1.2's.
* Release 1.3's routed top with REVISION 0x14 by a second metal-only
  change: one OR and one buffer for bit 10 from release 1.3's spares, bits
  8 and 9 joined to their old data nets again.
* Two configurations, ``signoff/beacon_group_recovery.toml`` and
  ``signoff/fayette_core_recovery.toml``, with the power goals of the
  release as their own targets.
* A proof from reset of the partition against release 1.3's partition RTL,
  bench checkers of every skipped read and stopped register, and a bench
  patch that expects 0x14 and fails on release 1.3's routed top.

3.1 Figures
-----------

The following table gives the figures of release 1.4 in run 024. Slack and
power are sign-off's.

==================================== =============================================
Figure                               Release 1.4 (release 1.3 in brackets)
==================================== =============================================
Power, block, func typical           54.442 mW (58.46)
Power, partition, func typical       12.196 mW (13.20)
Setup / hold, partition              +0.685 / +0.047 ns (+0.704 / +0.053)
Setup / hold, top                    +1.626 / +0.068 ns (+1.626 / +0.068)
Hold between the levels, flat, fast  +0.162 ns (+0.052)
Top: cells added, removed, moved,    0, 0, 0, 0
resized
Top: spares used, left               2, 291
Partition spares                     132
DRC markers, density, LVS            0, pass, pass (both levels)
==================================== =============================================

3.2 Known weaknesses
--------------------

The partition's interface is within tens of picoseconds of release 1.2's
views but misses the 10 ps bounds of the plan (integration notes, section
12.3). The README lists the other open points, each with its run.

4 Release 1.3
=============

Release 1.3 of the Fayette-BSG core is commit ``a77f47f``. It makes the
release readable at the registers: STATUS bits 15:8 are REVISION, 0x13,
where releases 1.0 to 1.2 read 0x00 (Fayette-BSG interface, section 6).
Release 1.2 changed the block's netlist and its behaviour in test, yet
software and a test program read the same ID and STATUS from every release
(Fayette-BSG specification, section 12). The change is the block's first
metal-only change, on release 1.2's routed top. Against release 1.2 it adds
the following.

* The patch ``eco/revision.patch``, applied by ``make`` to a copy of the
  register bank after release 1.2's patch, which ORs the term ``take &
  ~access_write & (access_address == 1)`` into the data of
  ``response_data`` bits 8, 9 and 12. A STATUS write still returns 0 with
  ``apb_pslverr``.
* A metal-only stage on release 1.2's final top database that makes the
  term and the three ORs from four of release 1.2's spares (three muxes and
  an XOR) and adds, removes, moves or resizes no cell. It cuts only the
  branches that reached the flops' data pins, below Metal4, routes the new
  connections alone on Metal2 and Metal3 with every other wire held, and
  fills Metal1 to Metal3 again with the fill stage's rules and keep-outs.
  The GDS differs from release 1.2's on Metal2, Via1, Via2 and Metal3
  only; Metal1 and every layer from Via3 up are unchanged.
* A third top configuration, ``signoff/fayette_core_metal.toml``, with
  release 1.2's partition and a frozen table on the base layers and on
  Via3 to TopMetal2, and the spares left (``eco/spares/fayette_core_metal_left.csv``).
* The bench patch ``eco/revision_bench.patch``, applied to copies of the
  bench, which expects the field in every STATUS read and checks a STATUS
  write's ``apb_prdata``. It passes on the patched RTL and on release 1.3's
  routed top, and fails at the first STATUS read on release 1.2's RTL and
  routed top.
* The routed top proved equal to the patched RTL; against release 1.2's
  RTL the only unequal points are ``response_data`` bits 8, 9 and 12.
* Timing against release 1.2 at every mode, corner and check, each slack
  fall over 10 ps traced to the nets on its path whose extraction changed.

4.1 Figures
-----------

The following table gives the figures of release 1.3's top in run 021
(working build), which run 022 gave again from a clean checkout of the
release commit. The partition is release 1.2's. Slack is sign-off's.

==================================== =============================================
Figure                               fayette_core (release 1.2 in brackets)
==================================== =============================================
Setup, func, slow                    +1.626 ns (+1.626)
Setup, shift and capture, slow       +2.694 ns (+3.159), at ``response_data[9]``
Hold and removal, slow / fast        +0.202 / +0.068 ns (unchanged)
Power, sustained run, typical        58.46 mW with partitions (58.46)
Power, func, slow / typical / fast   40.46 / 49.49 / 61.75 mW (within 0.01%)
Spares used, left                    4, 293
Cells added, removed, moved, resized 0, 0, 0, 0
Nets rerouted (sign-off's count)     14
New wire, Metal2 / Metal3            1,219.8 / 271.9 um
GDS layers changed                   Metal2, Via1, Via2, Metal3 (drawing and fill)
DRC markers, density, LVS            0, pass, pass
==================================== =============================================

Flat timing gives setup +0.793 ns (func, slow) and +2.598 ns (shift,
slow), hold +0.037 ns (fast), +0.052 ns between the levels, and removal
from the reset ports +0.047 ns.

4.2 Known weaknesses
--------------------

The README lists the open points of release 1.3, each with its run.

5 Release 1.2
=============

Release 1.2 of the Fayette-BSG core is commit ``11d0f85``. It holds the
memories idle in scan shift. Release 1.1's power by corner and mode showed
every memory enabled on random chain data in shift, which put the block's
shift power at the fast corner (65.14 mW) above its func power (61.65 mW).
Each memory's ``A_MEN`` is now gated with ``~scan_en`` (Fayette-BSG
specification, section 12), as a logic ECO on release 1.1's routed
layouts. Against release 1.1 it adds the following.

* The patch ``eco/memory_idle.patch``, applied by ``make`` to a copy of the
  frozen RTL, and a scripted ECO stage on release 1.1's final databases
  that inserts the five gates of each partition at the macro pins, after
  the enables' hold buffers, with placement and clock tree kept. Release
  1.1's flow and configurations are unchanged and still pass.
* About 1% spare cells at both levels for later metal-only changes, 143
  in each partition and 297 at the top (Fayette-BSG integration, section
  10), listed in ``eco/spares/``.
* A sign-off configuration of each level's ECO with a frozen table, which
  keeps ports, placement, clock tree, pins, pin order and outline, and the
  top's logic, with the spare cells as the only exception.
* A gate-level shift check that finds every memory's ``A_MEN`` at 0 on
  every shift edge, and fails on release 1.1's netlists.
* Equivalence of both routed netlists with the patched RTL and, with
  ``scan_en`` at 0, with release 1.1's RTL.
* Power and timing of the ECO against release 1.1 at every level, mode,
  corner and check, with the cause of every slack fall of more than 10 ps.
* A sixth bad input for the fill stage's checks, its read of the slew
  report.

5.1 Figures
-----------

The following table gives the figures of run 019 (working build), which
run 020 gave again from a clean checkout of the release commit. Slack is
sign-off's, as for release 1.1.

==================================== ========================= =========================
Figure                               beacon_group              fayette_core
==================================== ========================= =========================
Setup, func, slow                    +0.704 ns                 +1.626 ns
Setup, shift and capture, slow       +23.818 ns                +3.159 ns
Hold and removal, slow / fast        +0.163 / +0.053 ns        +0.202 / +0.068 ns
Power, sustained run, typical        13.20 mW                  58.46 mW with partitions
Power, worst case (func, fast)       16.51 mW                  72.93 mW with partitions
Shift power, slow / typical / fast   5.69 / 7.07 / 8.94 mW     34.50 / 42.61 / 53.13 mW
                                     (7.49 / 9.26 / 11.76)     (42.21 / 51.94 / 65.14)
Cells added (gates, spares, ties)    304 (5, 143, 156)         621 (0, 297, 324)
Nets rerouted                        222                       535
DRC markers, density, LVS            0, pass, pass             0, pass, pass
==================================== ========================= =========================

Shift power in brackets is release 1.1's. Func power moves by at most
0.2% at any corner. Flat timing gives setup +0.793 ns (func, slow), hold
+0.037 ns (fast), +0.054 ns between the levels, and removal from the
reset ports +0.047 ns.

5.2 Known weaknesses
--------------------

The README lists the open points of release 1.2, each with its run.

6 Release 1.1
=============

Release 1.1 of the Fayette-BSG core is commit ``336e721``. It readies the
core for a product of fifteen years at 125 C with scan test in production.
Run 018 rebuilt that commit from a clean checkout: ``make signoff`` passed
all 20 steps, ``make handoff`` among them, both whole sign-off runs gave
SIGNOFF PASS, and both release runs passed (record 18 of 18 and 20 of 20).
Against release 1.0 it adds the following.

* Metal fill of Metal1 to TopMetal2 in the database of both levels and
  Activ fill in their GDS, with the kit's density rules in sign-off's drc
  (Fayette-BSG floorplan, section 15). The top's TopMetal2 straps now run
  at a pitch of 109.74 um.
* The scan capture mode at both levels, and the reset ports timed as
  tester inputs on the test clocks in shift and capture, with recovery and
  removal (Fayette-BSG timing constraints, section 5).
* Timing views written with the mode ports free, which hold in func, shift
  and capture. ``make handoff`` writes them from sign-off's extraction and
  compares every boundary pin of both levels with flat timing for setup,
  hold, recovery and removal in every mode and corner, failing past 10 ps
  of optimism. A capture SDC is handed off.
* Power of both levels at the slow, typical and fast corners in func,
  shift and capture (``make power-corners``).
* A current-density check of every supply segment, via and clock segment
  of both levels, carried to fifteen years at 125 C, with the drop of both
  levels at the worst power case (``make current-density``).
* The equivalence proof of both routed netlists against the RTL, run by
  ``make signoff``.
* The kit's extra DRC rules at the top as at the partition, and four of
  the fill stage's and GDS streamers' checks seen failing on a bad input
  (``make fill-selftest``).

6.1 Figures
-----------

The following table gives the figures of run 017, which run 018 gave
again from the clean checkout. Slack is sign-off's, at
the slow corner for setup and the fast corner for hold (removal
included), unless marked flat.

==================================== ========================= =========================
Figure                               beacon_group              fayette_core
==================================== ========================= =========================
Setup, func, slow / typical / fast   +0.705 / +1.833 /         +1.628 / +2.785 /
                                     +2.476 ns                 +3.312 ns
Setup, shift and capture, slow       +23.818 ns                +3.159 ns
Hold and removal, slow / fast        +0.163 / +0.061 ns        +0.201 / +0.068 ns
Removal from the reset ports, fast   +0.179 ns                 +0.068 ns
Clock latency, slow; skew            1.261 ns; 0.196 ns        1.687 ns; 0.368 ns
Power, sustained run, typical        13.17 mW                  58.32 mW with partitions
Power, worst case (func, fast)       16.48 mW                  72.75 mW with partitions
DRC markers, density, LVS            0, pass, pass             0, pass, pass
==================================== ========================= =========================

Across both levels, flat timing gives setup +0.788 ns (func) and +3.069 ns
(shift and capture) at the slow corner, hold +0.0487 ns at the fast
corner, +0.0552 ns on the paths between the levels, and removal from the
reset ports +0.0469 ns (``rst_apb_n``, fast). The flat clock check gives
1.828 ns of insertion delay and 0.369 ns of skew.

6.2 Known weaknesses
--------------------

The README lists the open points of release 1.1, each with its run.

7 Release 1.0
=============


Release 1.0 of the Fayette-BSG core is commit ``91a888a``. It holds
the frozen RTL, the testbench and reference model, the constraints of both
levels in both modes, the layout flow of the partition ``beacon_group`` and
of the top ``fayette_core``, the project's checks, and the records of every
run. Nothing built is committed. From a clean checkout, ``make signoff``
builds both levels from the RTL to GDS, runs the whole sign-off of each and
the project's checks, and ``make handoff`` writes the hand-off views.

7.1 Delivered
-------------

The following table lists what chip integration takes from the release,
all of it built under ``build/handoff`` by ``make handoff``.

=============================== ===================================================
Item                            Contents
=============================== ===================================================
GDS                             both levels, the top merged with the partitions
Netlists                        routed netlists of both levels
Parasitics                      SPEF of both levels for each sign-off corner (max RC
                                with slow, min RC with fast, typical)
Abstracts                       LEF of the top and of the partition
Timing views                    Liberty of the top and of the partition for the slow,
                                typical and fast corners in the functional mode,
                                each written in a session of its own
Constraints                     stand-alone SDC of both levels in the functional and
                                shift modes, with the port budgets as numbers
Accuracy of the views           top timed through the partition's views against
                                flat timing, per corner and mode
Manifest                        list of the files with their sizes and checksums
=============================== ===================================================

The integration notes (Fayette-BSG integration notes) give the outline,
pins, supplies, clocks, resets, port budgets, scan and routing layers that
the chip must meet.

Run 016 rebuilt that commit from a clean checkout. ``make signoff``
(both levels' whole sign-off runs and the project's checks), ``make
handoff`` and the release runs of the sign-off command passed at both
levels, and every sign-off figure equalled that of run 015.

7.2 Figures
-----------

The following table gives the figures of the release's layouts (run 015).
Slack is sign-off's, at the slow corner with the aging derate for setup and
at the fast corner for hold, unless marked flat.

==================================== ========================= =========================
Figure                               beacon_group              fayette_core
==================================== ========================= =========================
Die                                  1,459.68 x 733.32 um      1,901.76 x 3,084.48 um
Core                                 1,452.00 x 725.76 um      1,861.44 x 3,039.12 um
Aspect of the core                   2.00:1                    -
Utilization at the floorplan         51.99%                    39.6% of the strips
Placed cells                         14,544                    31,388
Setup, func, slow / typical / fast   +0.705 / +1.833 /         +1.184 / +2.664 /
                                     +2.476 ns                 +3.193 ns
Setup, shift, slow                   +23.818 ns                +1.797 ns
Hold, slow / typical / fast          +0.163 / +0.102 /         +0.246 / +0.141 /
                                     +0.061 ns                 +0.073 ns
Clock latency, slow                  1.261 ns                  1.675 ns
Clock skew                           0.196 ns                  0.137 ns
IR drop (worst rail)                 0.045%                    0.050%
Power, sustained run                 13.17 mW                  58.37 mW with partitions
DRC markers, LVS                     0, pass                   0, pass
==================================== ========================= =========================

Across both levels, flat timing gives setup +0.788 ns (functional) and
+1.764 ns (shift) at the slow corner, and hold +0.0487 ns at the fast
corner, +0.0769 ns on the paths between the levels. The flat clock check
gives 1.756 ns of insertion delay and 0.249 ns of skew over 10,750
``clk_core`` sinks. The sustained run carries 512 paths at 512 kS/s per
channel, with an epoch-to-output latency of 287 cycles and no spread.

7.3 Known weaknesses
--------------------

The following points are open or weak in this release.

* Global routing of the top leaves 24 gcell edges one track over the
  adjusted capacity in the east strip, each with free tracks (run 015).
  The plan asks for none, and nine floorplans within the die-area goal did
  not reach it (run 014). Detailed routing ends without violations.
* The timing views are written in the functional mode only. Timed with
  them in shift mode, the top reads the setup paths into the partition
  (the reset's recovery checks) 0.39 to 0.97 ns better than flat timing.
  In the functional mode the views are within 7 ps of flat timing.
* The top's netlist holds 23,086 cells, about 1.8 times its estimate, and
  the core holds 89,564 placed cells against about 85,000.
* The router could not keep the trunk's double spacing at three places on
  the top and wrote 37.7 um of two partition trunk nets as taper near
  pins. Neither is a rule of the kit. The trunk report judges only layer
  and width, and accepts via landings below Metal4 no longer than the
  layer's minimum area needs (pieces of up to 0.24 um on Metal3, some at
  single width). No check holds the trunk to its double spacing.
* Some mutants survive that no input allowed by the specification can show
  (Fayette-BSG testbench, section 5).

7.4 Listed misses
-----------------

The sign-off command's pending list is empty at both levels. The project's
own checks all pass. No target of the specification is relaxed or waived.
