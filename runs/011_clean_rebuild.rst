.. ===========================================================================
.. 011_clean_rebuild.rst : make signoff on a clean checkout
.. ===========================================================================

==========================================
Run 011: sign-off from a clean checkout
==========================================

``make signoff`` ran on a clean clone of commit ``65ac63d`` with an empty
build folder: both levels from RTL to GDS, the whole sign-off run of each
level and then the project's own checks. Every step passed::

    signoff-beacon_group         PASS   525 s
    signoff-fayette_core         PASS   773 s
    trunk-report-beacon_group    PASS     2 s
    trunk-report-fayette_core    PASS     3 s
    check-trunk-selftest         PASS     1 s
    scan-shift-final             PASS     4 s
    scan-shift-selftest          PASS     2 s
    checks                       PASS    28 s
    checks-selftest              PASS     4 s
    handoff                      PASS     6 s
    ci: 10 passed, 0 failed

The verdicts were ``SIGNOFF PASS beacon_group: 29 passed`` and
``SIGNOFF PASS fayette_core: 31 passed``, and the record check of each
level found its figures within 2% of ``runs/signoff.csv`` (setup slack
+0.958 and +1.500 ns, hold slack +0.044 and +0.026 ns), so the rebuild gave
the layouts of runs 007 and 010. The three exit criteria of the
requirements hold on this one rebuild: SIGNOFF PASS at both levels with
the aging derate and the transition limits of the limits files, a trunk
report with no segment below Metal4 or at single width, and the sustained
run's 512 paths at 512 kS/s with one latency of 287 cycles.

A clean clone of ``90d1750`` ran ``make ci`` (18 steps) in 7 minutes 18
seconds, all passing.
