.. ===========================================================================
.. 015_trunk_first.rst : clock trunk by construction, both levels signed off
.. ===========================================================================

=====================================================================
Run 015: the clock trunk by construction, both levels signed off
=====================================================================

1 Cause
=======

On the top of run 014 the trunk report failed on three short runs below
Metal4. The root net and the south spine ran on Metal4 straight through the
inputs of two root buffers and of the feed buffer of ``u_group1``, and the
router stepped down to Metal2 at each of them::

    clk_core           Metal2  0.20  0.20  0.84  (162.72, 1543.92) -> (162.72, 1544.76)  FAIL below Metal4
    clk_core           Metal2  0.20  0.20  0.96  (162.72, 1527.84) -> (162.72, 1528.80)  FAIL below Metal4
    clock_spine_south  Metal2  0.20  0.20  0.84  (153.60, 1155.00) -> (153.60, 1155.84)  FAIL below Metal4

Run 010 had mended the last such run by moving one feed buffer a site west,
an offset read from one routed layout. On the stacked column of run 014,
the trunk nets routed first (``-first_nets``), the trunk rule on Metal4 and
Metal5 alone, and four times the spacing left the same runs.

2 Attempts
==========

Each row of the following table is one detail route of the top from the
same global routes, read by the trunk report.

===== ================================================ ======== ===========================================
Try   Change                                           Failing  Seen
                                                       segments
===== ================================================ ======== ===========================================
1     every trunk pin ends a wire of its net's          3        a leaf clock net on Metal3 at y = 1,155.00
      shortest tree: far feeds a stub's length west             over the input of ``u_group1``'s feed, and
      of the near ones, spine drivers' inputs on one            the far feeds' inputs under the via columns
      Metal4 line across the root wire                          of the TopMetal1 straps (x 112.66 to 116.66)
2     try 1, routed without timing                     3        the same three runs
3     try 1, with every trunk input 1.5 um clear of    2        Metal3 runs of 0.72 and 1.68 um, where
      the straps' via columns                                   write-path nets held the Metal4 tracks over
                                                                the inputs
4     try 3, the trunk nets routed alone first in a    0        every input reached by a straight via stack
      copy of the design with no other signal net,
      their wires laid in before the whole route
===== ================================================ ======== ===========================================

Routed alone, the trunk nets took straight via stacks at every input (try
4), so the failures came from other nets holding the tracks over the
inputs. The router keeps sound wires that it finds and routes the trunk
nets first, so their wires survive the whole route. Try 4 is the flow now:
the detail route stage of both levels routes the trunk nets alone in a
session of their own and lays their wires in (the floorplan description,
section 12.5). The top's trunk is placed by the rules of tries 1 and 3.

3 Result
========

Both levels were built again from synthesis with the new stage, and the
whole sign-off run passed at each, with the figures written to the record
(``runs/signoff.csv``). The trunk report passes on both levels::

    PASS trunk: 1 nets, 0 failing segments      (beacon_group)
    PASS trunk: 12 nets, 0 failing segments     (fayette_core)

The last lines of the two sign-off runs read::

    PASS  drc          3 of 3 items passed, 765 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS beacon_group: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

    PASS  lvs          10 of 10 items passed, 645 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS fayette_core: 30 passed; not applicable: frozen, rebuilt, faults, record

The project's checks passed on the same layouts: flat timing by path group
(between the levels, hold +0.0769 ns at the fast corner against the bound of
+0.020 ns), flat clock, utilization, total IR drop, the sustained figures,
scan shift through the 4 chains of the routed partition and the 22 of
the routed top (16 of them through the partitions), and the self-tests
of each check.

The following table compares the layouts of this run with the two-row
layouts of runs 007 and 010. Sign-off figures come from the whole sign-off
runs of this run, flow figures from the final stage of each level.

================================ ========================= =========================
Figure                           Two rows (runs 007, 012)  Run 015
================================ ========================= =========================
Partition core                   1,720.32 x 616.14 um      1,452.00 x 725.76 um
Partition aspect                 2.79:1                    2.00:1
Partition die                    1,728.00 x 623.70 um      1,459.68 x 733.32 um
Partition utilization at the     51.7%                     51.99%
floorplan
Top die                          2,181.60 x 2,646.00 um    1,901.76 x 3,084.48 um
                                 (5.77 mm2)                (5.866 mm2)
Placed cells, partition / top    13,791 / 30,737           14,544 / 31,388
Setup WNS slow, func,            +0.958 / +1.316 ns        +0.705 / +1.184 ns
partition / top
Setup WNS slow, shift, top       +1.957 ns (run 010)       +1.797 ns
Setup TNS                        0                         0
Hold WNS fast, partition / top   +0.044 / +0.047 ns        +0.061 / +0.073 ns
Flat setup slow, func            +0.837 ns                 +0.788 ns
Flat hold fast                   +0.0161 ns                +0.0487 ns
Flat hold fast between the       +0.0495 ns                +0.0769 ns
levels
Gcell edges over adjusted        5 / 4,055                 2 / 24
capacity, partition / top
Wire length, partition / top     711,100 / 2,169,050 um    791,669 / 2,223,431 um
Power, partition / top           12.9 / 57.4 mW            13.17 / 58.37 mW
Clock latency / skew, partition  1.195 / 0.141 ns          1.261 / 0.196 ns
Flat insertion delay / skew      1.776 / 0.424 ns          1.756 / 0.249 ns
(clk_core)                       (10,770 sinks, run 010)   (10,750 sinks)
IR drop, both levels, VDD / VSS  0.115% / 0.150%           0.081% / 0.095%
DRC markers, LVS                 0, pass                   0, pass
Trunk report                     pass (run 010)            pass, both levels
================================ ========================= =========================

The partition's figures moved a little from run 013 because its trunk is
now routed alone first and the route around it changed. The top's global
routes left 38 gcell edges over the adjusted capacity after the first
route and 24 after the repair on global routes, each with free tracks, in
the east strip where the crossbar slices take the running sums. Run 014
had 11 and 12 at the same widths: the count moves from one placement to
the next, and the plan's zero at the adjusted capacity is not reached
(the README lists it among the open items). The router's own count of overflow is zero.

4 Not checked
=============

The router reports at the top that its non-default spacing could not be
kept at three places (DRT-9801), and at the partition that 37.7 um of two
trunk nets were written as taper near pins (DRT-9919). Both are rules of
the trunk, not of the kit, and sign-off's DRC passes. The layout's trunk
wires are judged only by the trunk report.

5 After the run
===============

The floorplan stage of both levels now marks the ports that clocks start
at as clock pins, so that the DEF and the abstracts give ``USE CLOCK`` for
``clk_core``, ``clk_host`` and ``clk_apb``. The rebuilt final DEFs of both
levels differ from this run's only in those pin lines, and the final
stage reports are the same, so the figures of this run stand for the
release.
