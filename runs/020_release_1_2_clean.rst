.. ===========================================================================
.. 020_release_1_2_clean.rst : release 1.2 rebuilt from a clean checkout
.. ===========================================================================

=====================================================================
020 Release 1.2 from a clean checkout
=====================================================================

Release 1.2 is commit ``11d0f85``. A clean clone with an empty ``build/``
ran ``make signoff`` (release 1.1 and the ECO, 36 steps, ``make handoff``
and ``make eco-handoff`` among them), then ``make xcheck``. Each ECO
configuration's release run started once its own sign-off step had ended.

=============================================== ========== ==================
Command                                         Result     Time
=============================================== ========== ==================
``make signoff`` (36 steps)                     36 passed  138 min
``make xcheck``                                 PASS       under 1 min
``signoff run signoff/beacon_group_eco.toml     SIGNOFF    9 min (record
--release``                                     PASS       18 of 18)
``signoff run signoff/fayette_core_eco.toml     SIGNOFF    25 min (record
--release``                                     PASS       20 of 20)
=============================================== ========== ==================

The whole runs of all four configurations passed: ``beacon_group`` (1,016
s), ``fayette_core`` (1,856 s), ``beacon_group_eco`` (980 s) and
``fayette_core_eco`` (1,803 s). The ECO's steps read::

    eco-layout                   PASS   200 s
    signoff-eco-beacon_group     PASS   980 s
    signoff-eco-fayette_core     PASS  1803 s
    eco-eq                       PASS    22 s
    memory-idle-eco              PASS     7 s
    memory-idle-selftest         PASS     6 s
    eco-scan-shift               PASS     7 s
    eco-checks                   PASS    62 s
    eco-power                    PASS   684 s
    eco-power-compare            PASS     1 s
    eco-current-density          PASS   101 s
    eco-timing-compare           PASS     7 s
    eco-compare-selftest         PASS    20 s
    eco-handoff                  PASS   207 s

The routed DEFs of both releases, the ECO's power table, both comparisons
with release 1.1 and the views' accuracy report are identical to run 019's,
so its figures stand. Worst slack by mode and corner did not change from
run 019: no worst slack fell by more than 10 ps. The kit's extra DRC rules
are left out of a release run of over 10,000 cells, as in run 018; the
whole runs applied them.
