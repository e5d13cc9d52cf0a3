.. ===========================================================================
.. 006_partition_route_signoff.rst : partition routes and first sign-off
.. ===========================================================================

================================================
Run 006: partition routes and first sign-off
================================================

The partition of run 005 was routed on Metal2 to Metal5, with the cell-grid
tracks of the floorplan and global-route reductions of 0.65 on Metal2, 0.50
on Metal3 and 0.15 on Metal4 and Metal5. Clock nets above the leaves, the
trunk among them, keep to Metal4 and Metal5. Each data input got an
``sg13g2_antennanp`` beside its pin (85 in all), because the top's router
cannot see the gates behind the abstract's pins. Plain fill cells went in
before detailed routing.

1 Routes
========

The global route left 5 gcell edges one track over the reduced capacity,
and none over the real one. They lie at x = 850 to 857 um, y = 446 to
475 um, where a TopMetal1 strap's via stacks cross the clock root's Metal4
nets. Detailed routing ended with no router violation and no antenna
violation, so the global route was taken as it stands. The following table
gives the figures of each stage, with estimated wires before the final
stage and extracted ones in it.

============================= ============= ============= ============ ============
Figure                        Global route  After repair  Detailed     Extracted
============================= ============= ============= ============ ============
Setup WNS, slow               +0.600 ns     +0.968 ns     -            +0.963 ns
Hold WNS, slow                +0.105 ns     +0.229 ns     -            +0.206 ns
Setup WNS, fast               +2.461 ns     +2.557 ns     -            +2.564 ns
Hold WNS, fast                -0.002 ns     +0.056 ns     -            +0.039 ns
Setup TNS, every corner       0             0             -            0
Gcell edges over capacity     9             5             -            -
Router violations             -             -             0            -
Antenna violations            -             0             0            -
Placed cells                  -             13,706        13,706       13,706
Utilization                   -             58.98%        -            58.98%
============================= ============= ============= ============ ============

The trunk report lists two trunk nets. Every wire of the trunk lies on
Metal5 or Metal4 at 0.40 um, except 0.84 um of Metal5 drawn at 0.20 um
where the router enters the clock pin. That wire lies within the pin's
shape, the trunk wire and the router's corner patches, which are all
0.40 um wide, so the metal there is double width too::

    clk_core         Metal5      0.20    0.40      0.84  (1.44, 312.06) -> (2.28, 312.06)  (pin access, ...)
    PASS trunk: 2 nets, 0 failing segments

2 First sign-off
================

The GDS was streamed by KLayout with the kit's layer map and the cells'
and memories' layouts, and the whole sign-off ran on it. It failed::

    "verdict": "FAIL"
    structure  unread_input  1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
    electrical slew/func/slow_1p08V_125C  9 pins over; worst
               u_chip_generator.u_high.u_gate.u_cell/SCE 0.8703 ns (at most 0.75)
    electrical slew/shift/slow_1p08V_125C  (the same 9 pins)
    record     run  runs/signoff.csv has no row for beacon_group

The nine pins are scan enables at the ends of the ``scan_en`` tree. Both
modes hold ``scan_en`` constant by case analysis, so the flow's timer saw
no slew on it and design-rule repair left the tree as placement built it,
while sign-off holds every net to the 0.75 ns limit. The repairs after the
tree and at global route now free ``scan_en`` from its case analysis, run
design-rule repair with 15% of each slew limit kept in hand for the step
to extracted wires, and read the constraints again.

``test_mode`` has no load in the partition, because its reset comes
already synchronized from the top. The fix is an ``[[allow]]`` entry in
the partition's function sections, so the item stands in
``signoff/pending`` until then. The record item needs a run with
``--record``.

3 Second sign-off
=================

The second run failed on the record item alone, with the structure item
open::

    "verdict": "FAIL"
    structure  unread_input  (open, on the pending list)
    record     run  runs/signoff.csv has no row for beacon_group

The following table gives the sign-off figures of both runs.

============================== ================ ================
Figure                         First run        Second run
============================== ================ ================
Worst slew, slow corner        0.870 ns         0.620 ns
Setup slack, slow              +1.037 ns        +0.958 ns
Hold slack, fast               +0.057 ns        +0.044 ns
Hold slack, slow               +0.236 ns        +0.239 ns
Clock latency, slow            1.194 ns         1.195 ns
Clock skew                     0.143 ns         0.141 ns
Clock slew, typical            91.1 ps          90.5 ps
Port skew                      0.073 ns         0.074 ns
Placed cells                   13,772           13,791
Power                          12.93 mW         12.93 mW
Static drop                    0.05%            0.05%
Router violations, DRC         0, 0             0, 0
============================== ================ ================

Both runs left the kit's extra DRC rules out, as a release does above
10,000 cells. A DRC run with them then passed in 507 s, so the partition's
sign-off runs keep the full rule set. Density was not checked, because the
partition has no metal fill. The memories are the kit's black boxes in DRC
and LVS.

4 Recorded sign-off
===================

The flow was run again from the clock tree with the tree's own checks
added (fanout, bare gates and leaf slew stop the stage), which left every
figure as it was. The whole sign-off, with the extra DRC rules, then ran
with ``--record`` and wrote ``runs/signoff.csv``::

    "verdict": "OPEN"
    structure  unread_input  (open, on the pending list)
    drc        3 of 3 items passed, 538 s

Setup slack is +0.958 ns at the slow corner and hold slack +0.044 ns at the
fast corner, at the scan input ``scan_in[3]``. The thin hold figure sits
on a port path whose minimum input delay is 0, which flat timing of the
top will replace by the top's own launch.
