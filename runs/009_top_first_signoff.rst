.. ===========================================================================
.. 009_top_first_signoff.rst : first whole sign-off of the top
.. ===========================================================================

==========================================
Run 009: first whole sign-off of the top
==========================================

The routed top of run 008 was streamed to GDS with the routed partition's
layout in all four instances, and the whole sign-off ran on it. The
partition is a hardened block with its own abstract, GDS and three timing
views, and the levels check read the partition's own whole run on the same
GDS and RTL, which said PASS.

1 Verdict
=========

The run failed on two items. Every layout, timing and deck check passed,
DRC with the kit's extra rules included::

    FAIL  structure    5 of 6 items passed, 25 s
            fail unread_input: 19 unread inputs not listed under [[allow]] what = "unread_input":
                 apb_paddr[0], apb_paddr[1], apb_penable, apb_pwdata[16], apb_pwdata[17] and 14 more
    PASS  drc          3 of 3 items passed, 966 s
    PASS  levels       1 of 1 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for fayette_core: run once with --record, and commit it
    SIGNOFF FAIL fayette_core (not signed off): 29 passed; failed: structure, record

The 19 inputs are ``apb_paddr[1:0]``, ``apb_penable`` and
``apb_pwdata[31:16]``. The APB slave decodes word addresses of 16-bit
registers and starts an access on ``apb_psel`` alone, so these ports drive
nothing in the RTL. No layout change can mend this. The item stands in
``signoff/pending`` until the top's configuration lists the ports under
``[[allow]]`` with that reason. The record item needs a run with
``--record``, which followed (section 3).

2 Figures
=========

The following table gives the main figures of the run.

============================== ==========================================
Figure                         Value
============================== ==========================================
Setup slack, slow              +0.692 ns (``command_target[1]`` to the
                               dropped-command clock gate)
Hold slack, fast               +0.039 ns
Hold slack, slow               +0.261 ns
Clock latency, slow (mean)     1.609 ns, top registers
Clock skew, slow               0.324 ns, top registers
Clock slew, typical            93.4 ps (at most 150)
Port skew, slow                0.245 ns (at most 0.5)
Placed cells                   30,751, with 1,001 diodes
Cell area                      511,407 um2
Utilization                    86.6% of the core, partitions included
Wire length                    2,165,705 um, router violations 0
Power                          57.38 mW, 51.71 mW of it in the partitions
Static drop                    0.139% (1.67 mV)
DRC, LVS                       0 markers, 862 rules; LVS pass
============================== ==========================================

The top is timed by the partition's views, so paths inside a partition
are left out, and the clock figures count the top's own registers alone.
The partition's internal insertion delay, read from its views, brings the
flat insertion delay to at most 1.80 ns and the flat skew to 0.64 ns at
the slow corner with the early and late derates apart, against 5.1 ns and
0.7 ns.

Sign-off does not see an antenna that only a higher metal joins at a
partition's edge. The kit's antenna deck, made stricter so that it counts
no diode and no higher metal, found no violation in the top's GDS, the
partitions' layouts included, in 10 minutes.

3 Recorded run
==============

The structure item went into ``signoff/pending``, and the same layout ran
again with ``--record``, which wrote the top's figures to
``runs/signoff.csv``. The trunk changes of run 008 (mirrored feed buffers,
trunk width at the Metal5 pins) then gave a new layout, and the whole
sign-off ran once more with ``--record`` on it::

    OPEN  structure    5 of 6 items passed, 30 s
    PASS  drc          3 of 3 items passed, 947 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF OPEN fayette_core (not signed off): 29 passed; open: structure;
            not applicable: frozen, rebuilt, faults, record

The following table gives the figures of the first run and of the last.

============================== ================ ================
Figure                         First run        Recorded run
============================== ================ ================
Verdict                        FAIL             OPEN
Setup slack, slow              +0.692 ns        +1.343 ns
Hold slack, fast               +0.039 ns        +0.056 ns
Hold slack, slow               +0.261 ns        +0.261 ns
Clock latency, slow (mean)     1.609 ns         1.610 ns
Clock skew, slow               0.324 ns         0.329 ns
Clock slew, typical            93.4 ps          92.1 ps
Port skew, slow                0.245 ns         0.255 ns
Placed cells                   30,751           30,641
Cell area                      511,407 um2      513,760 um2
Wire length                    2,165,705 um     2,168,054 um
Power                          57.38 mW         57.38 mW
Static drop                    0.139%           0.120%
DRC markers, router violations 0, 0             0, 0
============================== ================ ================

The stricter antenna deck again found no violation on the new GDS. The
top is not signed off while the structure item stays open, and the trunk
report fails on one segment (run 008).
