.. ===========================================================================
.. 019_release_1_2_eco.rst : logic ECO of release 1.2 on release 1.1
.. ===========================================================================

=====================================================================
019 Release 1.2: memories idle in shift, as a logic ECO
=====================================================================

1 Change
========

Release 1.1's power by corner and mode (runs 017 and 018) shows every
memory enabled on random chain data in shift, which takes the block's
shift power at the fast corner (65.14 mW) above that of func (61.65 mW).
Release 1.2 gates each memory's ``A_MEN`` with ``~scan_en``
(``eco/memory_idle.patch``, five gates a partition) and sows spare cells
for later metal-only changes. The RTL and release 1.1's flow stay as they
are, and ``make`` rebuilds release 1.1's databases. The ECO reads release
1.1's final databases and writes only under ``build/eco``
(``eco/eco.mk``). Its stage is ``eco/logic_eco.tcl``.

This run built the ECO in the working build, on release 1.1's layouts of
run 018's commit, whose final DEFs equal run 018's.

2 ECO stage
===========

The stage removes the metal fill and the filler cells, inserts each gate
at its macro pin, driven by the existing ``A_MEN`` net after its hold
buffers and by the nearest branch of the ``scan_en`` tree (a
``sg13g2_nor2b_1`` on every branch here, none inverted), and sows the
spare cells on a grid over the rows of every logic region. The legalizer
moves only the new cells, with every other cell locked, and the stage
fails if any cell of release 1.1 moves. Each spare flop hangs on the
nearest leaf clock net that has fewer than eight loads. The changed nets
lose their wires and are routed incrementally, and fill, extraction,
views and GDS then follow with release 1.1's rules. The following table
gives the stage's figures.

=================================== ================ ================
Figure                              beacon_group     fayette_core
=================================== ================ ================
Memory idle gates                   5                0
Spare cells (11 kinds)              143 (13 each)    297 (27 each)
Tie cells of the spares             156              324
Cells added (sign-off's count)      304              621
Cells removed, resized, moved       0, 0, 0          0, 0, 0
Nets with new or changed pins       184              349
Nets rerouted (sign-off's count)    222              535
Fill shapes removed and made again  135,903          228,823
Filler cells placed again           1,304            1,821
Gate distance to its pin, largest   43.4 um          -
Router violations, antenna          0, 0             0, 0
Trunk nets moved by the router      0                1 (re-widened)
Step times: fill out, gates,        0.3, 0.0, 0.0,   0.6, 0.0, 0.1,
spares, placement, clocks           0.1, 0.0 s       0.1, 0.0 s
Global route, detailed route,       0.3, 1.2,        0.6, 1.9,
trunk width                         0.0 s            0.5 s
=================================== ================ ================

Spare kinds are two-input NAND, NOR, AND, OR and XOR gates, 2:1 muxes,
inverters and buffers in drives 1 and 4, and ``sg13g2_sdfrbp_1`` flops.
Each has its own tie cell, its outputs are open, it is ``dont_touch``, and
its name starts with ``spare_``. The lists are ``eco/spares/*.csv``, which
sign-off's rebuilt check holds equal to the stage's output, and
``runs/pictures/*_spares.png`` show where they stand.

Wire length per layer changed as follows (sign-off's figures, um).

============= =================== =================== ==================
Layer         beacon_group        fayette_core        Change
============= =================== =================== ==================
Metal2        177,216 -> 177,858  620,844 -> 622,160  +0.4%, +0.2%
Metal3        268,616 -> 269,296  469,510 -> 470,649  +0.3%, +0.2%
Metal4        130,547 -> 131,077  981,544 -> 982,377  +0.4%, +0.1%
Metal5        215,289 -> 215,308  174,882 -> 175,533  +0.0%, +0.4%
All           791,669 -> 793,539  2,246,780 ->        +0.2%, +0.2%
                                  2,250,719
============= =================== =================== ==================

3 What failed on the way
========================

* The gate's net took the gate's name, and sign-off's netlist reader
  stopped on the clash. The nets are now ``eco_memory_idle_N_enable``.
* The first leaf-net rule took any clock net with a flop clock pin, and
  hung a spare flop on a net that feeds clock gates, 0.55 ns early in the
  tree. A leaf net now drives flop clock pins only.
* The router moved the trunk net ``clock_pin_u_group3`` at the top and
  left 1.10 um of single-width Metal5 at the partition's pin, and the
  trunk report failed (``FAIL trunk: 12 nets, 1 failing segments``). The
  stage now compares every trunk net's shapes before and after the route,
  widens the tapers of a changed net as release 1.1's detail route stage
  does, and runs the router's checker on the whole design: 1 taper
  widened, 0 violations, and the trunk report passes.
* A fresh global route of a routed database leaves its routed nets alone
  and counts metal fill as blockage, so the count of gcell edges over the
  adjusted capacity takes out wires and fill first, in a session of its
  own, on release 1.1's placement and on the ECO's. Release 1.1's figure
  of 154 comes from the global route stage before detailed routing. With
  this count the top goes from 32 edges to 25 (no edge added), and the
  partition from 0 to 1.
* The power check counted the spare flops among the flops that never
  toggle in shift, and failed. Spare flops join no chain, so they are
  left out of that count.
* A check below a second level of make rebuilt a layout stage in the
  ECO's folder, because make passes no ``-o`` down. The ECO's scan shift is
  now called at the scan rule itself, and the stray folders were removed
  before any result was read.

4 Sign-off
==========

Both ECO configurations give SIGNOFF PASS in func, shift and capture with
fill and density, the frozen table passing with the spare cells as its
only exception (the spare flops as added clock sinks): 31 checks at the
partition, 32 at the top with levels and goals. The top's first run
started beside the partition's and failed on the partition's missing
report, and passed when run again. The figures were recorded in
``runs/signoff.csv``.

============================== ================= =================
Figure (sign-off)              beacon_group_eco  fayette_core_eco
============================== ================= =================
Setup, slow                    +0.704 ns         +1.626 ns
Hold, fast                     +0.053 ns         +0.068 ns
Power, sustained, typical      13.201 mW         58.462 mW
Placed cells                   14,848            31,386
drc (main, extra, density)     0, 1,269 s        0, 1,627 s
============================== ================= =================

5 Against release 1.1
=====================

Shift power falls at every corner, and func stays within 0.2%
(``make eco-power-compare``, ``build/eco/compare/power.txt``).

============= ===== ====================== ====================== ==================
Level         Mode  slow (mW)              typical (mW)           fast (mW)
============= ===== ====================== ====================== ==================
beacon_group  func  9.122 -> 9.136         11.185 -> 11.201       14.004 -> 14.024
beacon_group  shift 7.494 -> 5.686         9.259 -> 7.073         11.756 -> 8.938
fayette_core  func  40.392 -> 40.461       49.410 -> 49.494       61.645 -> 61.748
fayette_core  shift 42.207 -> 34.496       51.943 -> 42.613       65.137 -> 53.133
============= ===== ====================== ====================== ==================

Capture rises by 0.2%. Worst-case power (func, fast) is 16.51 mW in the
partition and 72.93 mW for the block (16.48 and 72.75 in release 1.1).

Timing was compared at every level, mode, corner and check
(``make eco-timing-compare``). The largest fall of a worst slack is 10.0
ps, the top's pulse width at ``u_group1/clk_core`` at the slow corner in
shift and capture (9.7 ps in func), which the partition's new view gives.
The partition's hold at the fast corner falls 7.7 ps, from +0.061 to
+0.053 ns, at ``u_chip_generator.u_fetch.q[37]``, whose leaf clock net
took a spare flop. Every other worst slack moved by at most 2.4 ps. Endpoint by
endpoint, 1,620 falls of more than 10 ps in the partition and 2,967 at
the top lie on paths whose launching (setup) or capturing (hold) flop
shares its leaf net with a spare flop, read from the routed DEFs. The
rest are named in ``eco/timing_causes.txt``: the memory enable paths
through the new gates (down 57 to 348 ps, still above 4.7 ns), the
macros' checks that are no longer timed in shift because ``A_MEN`` is
held at 0, the top's pins of the partition (the partition's new views),
and the crossbar and memory-port paths beside the new wires. The last
group is put down to coupling with the new wires and was not traced path
by path.

6 Project checks on the ECO's layouts
=====================================

============================================= ===========================================
Check                                         Result
============================================= ===========================================
Equivalence with the patched RTL              1,408 and 688 points proved
Equivalence with release 1.1's RTL,           1,408 and 688 points proved
``scan_en`` 0
Memory idle in shift, gate level              5 macros, 1,989 cycles, 9,945 edges;
                                              20 macros, 3,009 cycles, 60,180 edges;
                                              ``A_MEN`` 0 at every one
Same check on release 1.1 (must fail)         3,993 and 26,172 edges at 1, fails
Scan shift, every chain                       4 and 22 chains pass
Flat timing, slow / fast                      setup func +0.793 / +3.032 ns, hold
                                              +0.164 / +0.037 ns, removal fast +0.047 ns,
                                              between the levels hold +0.054 ns
Flat clock                                    1.828 ns insertion, 0.369 ns skew
Trunk report                                  1 and 12 nets, no failing segment
Current density at the worst power case       tightest top M1 pin stub 40.7%, partition
                                              51.2%; drop 0.082% VDD, 0.093% VSS
Views against flat timing                     worst optimism +0.007 / +0.008 ns
============================================= ===========================================

The spare cells stay in the netlists that the equivalence checker reads.
Their outputs drive nothing and the spare flops hold tied data, so they
reach no compare point: every point of the RTL is matched and proved, and
the checker leaves no point of the netlist open or undecided (11,203 and
18,873 collected, 0 open). The slowest clock pin slew at the slow corner
is now a spare flop's on each level, 0.174 ns in the partition and 0.188
ns at the top (0.153 and 0.169 ns in release 1.1, limit 0.4 ns), and the
flat skew stays 0.369 ns.

The flat hold at the fast corner falls from +0.049 to +0.037 ns, on a scan
path into ``u_group0/u_chip_generator.u_fetch.q[37]``, whose leaf clock
net took a spare flop.

7 Not run or open
=================

* The check of the spare list against the DEF's leaf nets
  (``eco/spare_clocks.py``) was seen failing on a list that names a
  missing net by hand in this run. Its self-test cases (a good list, a
  list with a missing leaf net, and a hold fall named by a listed flop)
  were added to ``make eco-compare-selftest`` after the release commit.
* Falls put down to coupling were not traced path by path.
* The memory idle check holds ``scan_en`` at 1 through the run, so it does
  not see the first shift edge after ``scan_en`` rises; that edge is left
  to shift-mode timing.
