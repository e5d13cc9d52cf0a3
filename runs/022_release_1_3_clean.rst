.. ===========================================================================
.. 022_release_1_3_clean.rst : release 1.3 rebuilt from a clean checkout
.. ===========================================================================

=====================================================================
022 Release 1.3 from a clean checkout
=====================================================================

Release 1.3 is commit ``a77f47f``. A clean clone with an empty ``build/``
and an empty home ran ``make signoff`` (releases 1.1, 1.2 and 1.3, 49
steps, release 1.3's ``make metal-handoff`` among them), then ``make
xcheck``. The release run of release 1.3's configuration started once the
tops' sign-off step had ended, beside the later steps.

=============================================== ========== ==================
Command                                         Result     Time
=============================================== ========== ==================
``make signoff`` (49 steps)                     49 passed  110 min
``make xcheck``                                 PASS       under 1 min
``signoff run signoff/fayette_core_metal.toml   SIGNOFF    18 min (32 passed,
--release``                                     PASS       record 20 of 20)
=============================================== ========== ==================

All five whole runs gave SIGNOFF PASS: ``beacon_group`` (29 passed),
``beacon_group_eco`` (31), ``fayette_core`` (30), ``fayette_core_eco``
(32) and ``fayette_core_metal`` (32, with frozen 15 of 15 on ports,
placement, clock tree, pins, pin order, outline, base layers and Via3 to
TopMetal2, goals 12 of 12, rebuilt 2 of 2, levels and drc with density).
The partitions ran side by side, then the three tops. The steps read::

    signoff-partitions           PASS   673 s
    signoff-tops                 PASS  1419 s
    eco-spares-picture           PASS     6 s
    eq-final-selftest            PASS    27 s
    check-trunk-selftest         PASS     1 s
    scan-shift-final             PASS     4 s
    scan-shift-selftest          PASS     2 s
    checks                       PASS    39 s
    checks-selftest              PASS     5 s
    fill-selftest                PASS    13 s
    power-corners                PASS   291 s
    power-worst                  PASS   201 s
    power-selftest               PASS     3 s
    current-density              PASS    80 s
    current-density-selftest     PASS     2 s
    check-handoff-selftest       PASS     1 s
    handoff                      PASS   149 s
    eco-eq                       PASS    19 s
    memory-idle-eco              PASS     4 s
    memory-idle-selftest         PASS     4 s
    eco-scan-shift               PASS     4 s
    eco-checks                   PASS    43 s
    eco-power                    PASS   511 s
    eco-power-compare            PASS     1 s
    eco-current-density          PASS    92 s
    eco-timing-compare           PASS     5 s
    eco-compare-selftest         PASS    20 s
    eco-handoff                  PASS   164 s
    metal-picture                PASS     9 s
    metal-layers                 PASS    15 s
    metal-layers-selftest        PASS    12 s
    metal-gds-compare            PASS   368 s
    metal-gds-selftest           PASS   353 s
    metal-eq                     PASS     6 s
    metal-eq-release             PASS     5 s
    metal-eq-selftest            PASS    12 s
    metal-bench-rtl              PASS   321 s
    metal-bench-selftest         PASS   328 s
    metal-bench-netlist          PASS    29 s
    metal-xcheck                 PASS     2 s
    metal-memory-idle            PASS     5 s
    metal-scan-shift             PASS     4 s
    metal-checks                 PASS    60 s
    metal-power                  PASS   608 s
    metal-power-compare          PASS     1 s
    metal-current-density        PASS    98 s
    metal-timing-compare         PASS    90 s
    metal-timing-selftest        PASS   249 s
    metal-handoff                PASS   176 s

Release 1.3's final DEF is identical to run 021's, as are release 1.2's,
the power tables, the comparison of power with release 1.2 and the views'
accuracy report, so run 021's figures stand. Sign-off's wire length at the
top changed by +1,196.0 um on Metal2 and +266.1 um on Metal3, 0 on Metal4
and Metal5 (44 more vias); nets rerouted 14; power 58.462 mW as in
release 1.2. The timing comparison again found 201 falls of more than 10
ps, all traced. None of these 201 endpoints fell by more than 10 ps
against release 1.1 in release 1.2's comparison table of this run, so
release 1.3 touches none of the paths that release 1.2 put down to
coupling. The kit's extra DRC rules are left out of a release run of over
10,000 cells, as in runs 018 and 020; the whole runs applied them. The
lock check is N/A outside the project's own checkout.

A first clean-checkout attempt, of commit ``8d13a9f``, stopped at the tops'
step: with the sign-off runs side by side, make read release 1.2's final
top DEF before its stage had written it, so release 1.3's layout was not
built, while the other four runs passed. Commit ``a77f47f`` declares the
final stages' DEF and netlist as coming with their database, and puts the
power runs back in turn.
