.. ===========================================================================
.. 018_release_1_1_clean.rst : release 1.1 rebuilt from a clean checkout
.. ===========================================================================

=====================================================================
018 Release 1.1 from a clean checkout
=====================================================================

1 Release commit
================

Release 1.1 is commit ``336e721``. Against the commit that recorded run
017 (``b2b3224``) it changes two things:

* The top's sign-off configuration no longer leaves out the kit's extra
  DRC rules. On the filled GDS of run 017 (working build), a drc run of
  the top with them ran 862 rules in 1,258 s without a marker, where a
  trial in run 017 had not ended within 90 minutes. The whole sign-off
  run of the top now applies the main, extra and density rules, as the
  partition's does.
* ``make fill-selftest``, a step of ``make signoff``, gives four checks of
  the fill stage and of the GDS streamers a bad input each (Fayette-BSG
  floorplan, section 15). It passes only if each run fails with that
  check's own message.

The RTL, the constraints and the layout flow are those of run 017.

2 Run
=====

A clean clone of main at ``336e721`` was checked out into an empty folder
with an empty ``build/``. ``make signoff`` ran there, followed by ``make
xcheck``. Each level's release run started as soon as its own whole
sign-off step of ``make signoff`` had ended, with its own ``--out``, and
ran beside the later steps.

=============================================== ========== ==================
Command                                         Result     Time
=============================================== ========== ==================
``make signoff`` (20 steps, ``make handoff``    20 passed  63 min
as its last step)
``make xcheck`` (four-state check)              PASS       under 1 min
``signoff run signoff/beacon_group.toml         SIGNOFF    8 min
--release --out build/release/beacon_group``    PASS
``signoff run signoff/fayette_core.toml         SIGNOFF    24 min
--release --out build/release/fayette_core``    PASS
=============================================== ========== ==================

The steps of ``make signoff`` read::

    signoff-beacon_group         PASS   820 s
    signoff-fayette_core         PASS  1830 s
    eq-final-beacon_group        PASS     7 s
    eq-final-fayette_core        PASS     6 s
    eq-final-selftest            PASS    33 s
    trunk-report-beacon_group    PASS     2 s
    trunk-report-fayette_core    PASS     5 s
    check-trunk-selftest         PASS     1 s
    scan-shift-final             PASS     6 s
    scan-shift-selftest          PASS     2 s
    checks                       PASS    55 s
    checks-selftest              PASS     5 s
    fill-selftest                PASS    13 s
    power-corners                PASS   415 s
    power-worst                  PASS   276 s
    power-selftest               PASS     3 s
    current-density              PASS   105 s
    current-density-selftest     PASS     2 s
    check-handoff-selftest       PASS     2 s
    handoff                      PASS   202 s
    ci: 20 passed, 0 failed

The whole sign-off runs gave SIGNOFF PASS at both levels (29 and 30
checks passed). Their drc ran the kit's main, extra and density rules (862
rules) at both levels without a marker: 761 s for the partition and
1,587 s for the top. The fill self-test read::

    fill-selftest: empty_layer failed as it must: no fill on Metal3
    fill-selftest: strap_place failed as it must: lies outside the partition's strap places
    fill-selftest: fill_datatype failed as it must: fill on Metal2, which the map gives no FILL datatype
    fill-selftest: block_layout failed as it must: cells have no layout: beacon_group
    fill-selftest: PASS, 4 bad inputs refused by their own checks

The release runs applied the release bars and compared their figures with
the record (18 of 18 and 20 of 20 passed)::

    SIGNOFF PASS beacon_group: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS fayette_core: 30 passed; not applicable: lock, frozen, rebuilt, faults

A release run leaves out the kit's extra DRC rules in a design of over
10,000 cells; they ran and passed in the whole runs above. The lock check
applies only in the project's own checkout, so it did not run in this
clone (the release runs of run 017 counted it, 30 and 31 passed). It
passed in the whole runs of run 017, which read the same limits files.

3 Same as run 017
=================

Every figure of both sign-off reports equals that of run 017, except the
wall time of the RTL simulation. The routed DEFs of both levels are the
same files as in run 017, and the GDS files differ only in their date
records (compared record by record). The project's checks wrote the same
result files as in run 017: flat timing in three modes, flat clock,
utilization, current density and drop, power by corner and mode, power at
the worst case, and the accuracy table of the views. The route pictures
drawn from this build are the committed ones. Run 017 therefore gives the
figures of release 1.1 in full; the README, the release notes and the
integration notes cite both runs where a figure was measured again here.

==================================== ========================= =========================
Figure (run 018)                     beacon_group              fayette_core
==================================== ========================= =========================
Setup, func, slow                    +0.705 ns                 +1.628 ns
Hold and removal, fast               +0.061 ns                 +0.068 ns
Timed endpoints, exceptions          18,990, 6                 25,489, 14
Power, sustained run, typical        13.173 mW                 58.323 mW
Cells at synthesis                   9,787                     23,086
==================================== ========================= =========================

4 Rehearsal on the commit before
================================

The same sequence ran first on a clean clone of ``b2b3224``, whose top
configuration still left the extra rules out and whose ``make signoff``
had no fill self-test: 19 of 19 steps passed in 65 minutes and both
release runs passed (18 of 18 and 20 of 20 record items). The two changes
above followed, and this run was made on the commit that holds them.

5 Not run or open
=================

* Global routing of the top leaves 154 gcell edges over the adjusted
  capacity (run 017; 24 in run 015); the router's overflow is zero.
* Sign-off's extraction leaves out the fill and gives the trunk single
  width (Fayette-BSG floorplan, section 14).
* The fill stage's count check and its read of the slew report have no
  bad-input case.
* The other weaknesses of the README stand as in run 017.
