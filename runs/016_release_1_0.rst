.. ===========================================================================
.. 016_release_1_0.rst : release 1.0 rebuilt from a clean checkout
.. ===========================================================================

=====================================================================
Run 016: release 1.0 from a clean checkout
=====================================================================

1 Run
=====

A clean clone of the repository was checked out at the tag ``v1.0``
(commit ``91a888a``) into an empty folder, with an empty ``build/``. The
following commands ran in it, one after the other.

=============================================== ========== ==================
Command                                         Result     Time
=============================================== ========== ==================
``make signoff`` (11 steps)                     11 passed  39 min
``make xcheck`` (four-state check)              PASS       under 1 min
``signoff run signoff/beacon_group.toml         SIGNOFF    6 min
--release --out build/release/beacon_group``    PASS
``signoff run signoff/fayette_core.toml         SIGNOFF    10 min
--release --out build/release/fayette_core``    PASS
=============================================== ========== ==================

The steps of ``make signoff`` read::

    signoff-beacon_group         PASS   836 s
    signoff-fayette_core         PASS  1391 s
    trunk-report-beacon_group    PASS     2 s
    trunk-report-fayette_core    PASS     5 s
    check-trunk-selftest         PASS     2 s
    scan-shift-final             PASS     5 s
    scan-shift-selftest          PASS     3 s
    checks                       PASS    36 s
    checks-selftest              PASS     4 s
    check-handoff-selftest       PASS     2 s
    handoff                      PASS    63 s

Every figure of both sign-off reports equals that of run 015, except the
wall time of the RTL simulation. The flat checks' 52 result lines and the
accuracy of the views are the same as in run 015.

The release runs applied the release bars and compared their figures with
the record (18 of 18 and 20 of 20 passed)::

    SIGNOFF PASS beacon_group: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS fayette_core: 30 passed; not applicable: lock, frozen, rebuilt, faults

In the release runs the sign-off command left out the kit's extra DRC
rules, as it does for a release of over 10,000 cells. They ran and passed
in the whole sign-off runs of ``make signoff`` above. The lock check
applies only in the project's own checkout, so it did not run anywhere in
this clone. It passed in both sign-off runs of run 015, which read the same
limits files.

2 Exit criteria
===============

The following table gives the three exit criteria of the requirements with
their figures from this run.

=============================== =============================================== ==========
Criterion                       Figure                                          Result
=============================== =============================================== ==========
SIGNOFF PASS at partition and   beacon_group: 29 checks passed, setup +0.705    met
top, with the aging derate and  ns at the slow corner (10% derate), hold +0.061
the transition limits of the    ns at the fast corner, electrical check
limits                          (0.75 ns data, 0.4 ns clock) passed.
                                fayette_core: 30 checks passed, setup +1.184
                                ns, hold +0.073 ns, electrical check passed
Trunk report                    beacon_group: 1 net, fayette_core: 12 nets (the met
                                top's 8 and the partition's in each instance),
                                0 failing segments. The top's own nets run in
                                13 Metal4 and 18 Metal5 segments at 0.40 um,
                                with 4 via landings on Metal3
Sustained run                   512 active paths, 260-cycle frames, 512 kS/s    met
                                per channel, epoch-to-output latency 287
                                cycles with a spread of 0 (at most 290)
=============================== =============================================== ==========

3 Hand-off
==========

``make handoff`` wrote 24 files under ``build/handoff`` and listed them in
its manifest. The four hand-off constraint files passed their check, and
the views' accuracy table was written (the integration notes give it).
