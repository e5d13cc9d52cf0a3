.. ===========================================================================
.. 012_fold_hold_margin_eco.rst : stage fold, level hold margin, routed ECO
.. ===========================================================================

=====================================================================
Run 012: one script for each stage, hold margin, routed ECO
=====================================================================

1 Stage scripts of both levels
==============================

The top had its own copies of the clock tree repair, global routing and
final stages. They differed from the partition's in three points: the
corner rules that they read, the sites of the diodes before global routing
and a supply check in the final stage. These now stand in the section
"Stages after placement" of each level's settings (``stage_corners`` and
``diode_sites``), the supply check runs at both levels, and the top's
copies are gone. Detailed routing and the trunk stay the top's own.

Both levels were run again from the clock tree repair on, with the old
scripts and with the folded ones, at four threads. Every database from the
repair to the final stage, and the partition's views, came out identical
byte for byte (the same checksums), and so did every stage report. The
following table gives the final stage's figures, which are the same
before and after.

=========================== ================ ================
Figure                      beacon_group     fayette_core
=========================== ================ ================
Setup WNS, slow / typical   +0.963 / +1.987  +1.646 / +2.767
/ fast (ns)                 / +2.564         / +3.276
Hold WNS, slow / typical    +0.206 / +0.104  +0.217 / +0.107
/ fast (ns)                 / +0.039         / +0.047
Placed cells                13,706           29,644
Signal wire length          715,308 um       2,178,464 um
=========================== ================ ================

2 Hold margin between the levels
================================

The flat check now reports each session's worst setup and hold path in
three groups: between the levels, inside the partitions and inside the
top. On the layouts of runs 007 and 010 it gave this at the fast corner::

    PASS func_fast hold between     +0.0306 ns, u_host_ingress.u_scheduler.g_port[1].data[38]$_DFF_P_/Q to u_group1/hw_data_reg[38]$_DFF_PN0_/D (at least +0.0200 ns)
    PASS func_fast hold partitions  +0.0428 ns, u_group0/u_chip_generator.u_fetch.q[28]$_DFF_PN0_/Q to u_group0/u_chip_generator.u_low.q[67]$_DFF_PN0_/D
    PASS func_fast hold top         +0.0024 ns, u_crossbar.u_output.dac_i[46]$_DFF_PN0_/Q to dac2_i[14]

So the +0.0024 ns of run 010 lies inside the top, on an output channel,
and the paths between the levels keep +0.0306 ns, no more than the
0.03 ns that the top's repair leaves on every path. The top's repair
stages now give the paths between the levels 0.03 ns more (floorplan,
section 12.6). Only the top changed. The following table gives the flat
figures before and after, with the parasitics of each level's sign-off
run. The ``shift`` sessions give the same hold figures as ``func``.

============================== ============= =============
Group (ns)                     Before        After
============================== ============= =============
Between, hold, fast            +0.0306       +0.0495
Inside partitions, hold, fast  +0.0428       +0.0428
Inside the top, hold, fast     +0.0024       +0.0161
Between, hold, slow            +0.2846       +0.3370
Between, setup, slow           +1.8257       +1.7895
Inside partitions, setup, slow +0.8368       +0.8368
Inside the top, setup, slow    +1.3530       +1.1794
============================== ============= =============

The sign-off command, run on the new top with ``--only slack,electrical``,
passed both checks and read setup +1.316 ns (from +1.500) and hold
+0.047 ns (from +0.026). Those two checks were run again with
``--record``. The top holds 91 more cells (29,735 placed, 515,643 um2 with
the diodes), and the global router left 4,055 gcell edges over the reduced
capacity, all with free tracks.

3 Routed ECO
============

Each level now has an ECO stage after detailed routing (floorplan, section
13). On this run's routed databases no slack lay below a margin, and both
stages copied their input through::

    eco: no slack below its margin, 12_detail_route.odb passes through unchanged

The final stages then gave the same databases as before the stage existed.

To see it repair something, the top was run once with ``eco_hold_margin``
set to 0.08 ns in its settings, a line that was taken out again
afterwards. The extracted hold slack at the fast corner was +0.063 ns. The
first round added 92 hold buffers and resized one cell, and left +0.077
ns, because repair estimates the nets that it adds without their final
wires. The second round added 3 buffers. The following table gives the
figures on the flow's extraction.

=========================== ============ ============
Figure                      Before       After
=========================== ============ ============
Hold WNS, fast              +0.063 ns    +0.080 ns
Hold WNS, slow              +0.237 ns    +0.265 ns
Setup WNS, slow             +1.516 ns    +1.516 ns
Placed cells                29,735       29,830
Nets routed again           -            189
Router, antenna violations  -            0, 0
=========================== ============ ============

The sign-off command with ``--only slack,electrical,routing,antenna`` on
that layout passed all four checks, with hold +0.0645 ns at the fast
corner on its own minimum-RC extraction, and the trunk report passed.

Three earlier forms of the stage failed. Setup repair ran although setup
met, and resized 1,731 cells over the whole die. Hold repair on global
route estimates alone reached 0.080 ns in its own timing but +0.065 ns
extracted, and with 0.03 ns aimed beyond the margin still +0.078 ns. Hold
repair on the extraction also padded about 1,200 ends that met the margin
narrowly (1,553 buffers). The stage now repairs only the side that
misses, on the extracted parasitics, only at the ends that miss, and runs
again when a round ends short.

4 Not run
=========

The whole sign-off run of the top on the new layout was not made, nor
were the flat clock, utilization, total drop and goals checks. The ECO was
tried on the top alone. Setup repair was tried once, with
``eco_setup_margin`` at 1.60 ns: one round resized 3 cells and took setup
at the slow corner from +1.516 to +1.611 ns, and that layout was not
signed off. ``make checks-selftest`` fails
on its two good goals cases, which lack the figure ``die_area_um2`` that
the limits gained in the previous commit.
