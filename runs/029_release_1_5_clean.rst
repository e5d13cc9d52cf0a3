.. ===========================================================================
.. 029_release_1_5_clean.rst : release 1.5's make signoff from a clean checkout
.. ===========================================================================

=====================================================================
029 Release 1.5: make signoff from a clean checkout
=====================================================================

1 Run
=====

A fresh clone of commit ``18f78df`` (release 1.5), with an empty build
folder and an empty home, ran ``make signoff`` (``/var/cache`` script, not
committed, as in run 027). Release 1.5 adds no configuration and changes
none, so no ``signoff run --release`` was due. The following table gives
what it printed.

=================================== ============ ============================================
Steps                               Time         Result
=================================== ============ ============================================
``signoff-partitions``              1,052 s      three partitions, SIGNOFF PASS each
``signoff-tops``                    2,062 s      four tops, SIGNOFF PASS each
the project's checks up to          6,998 s      81 passed, 4 failed, as listed below
``service-selftest``
=================================== ============ ============================================

``make signoff`` then started the service steps one simulation and one
session at a time, which would have taken about two hours and ended after
the time left in the session. The run was stopped in the first
simulation of ``service-activity``, and the remaining steps of the same
list ran in the same clone and build folder, each as ``make -jN STEP``,
in the following table. Commit ``69e926f`` makes ``make signoff`` run
them so.

=================================== ============ ============================================
Step                                Time         Result
=================================== ============ ============================================
``make -j8 service-activity``       211 s        PASS, 19 gate-level simulations
``service-window``, self-test       5 s          PASS, every frame of six loads
``service-calibration``, self-test  99 s         PASS, partition +0.31%, block +0.33%
``make -j8 service-power``          455 s        PASS, 210 sessions
``service-pricing-selftest``        1 s          PASS
``make -j8 service-grid-current``   144 s        PASS, 35 solves
``make -j6 service-clock-current``  8 s          PASS
``make -j6 service-signal-current`` 23 s         PASS
``service-em-selftest``             2 s          PASS
=================================== ============ ============================================

The following table gives each configuration's verdict.

========================= ============================== =========== ========== =========
Configuration             Verdict                        Power (mW)  Setup (ns) Hold (ns)
========================= ============================== =========== ========== =========
beacon_group              PASS, 29 passed                13.173      +0.705     +0.061
beacon_group_eco          PASS, 31 passed                13.201      +0.704     +0.053
beacon_group_recovery     PASS, 31 passed                12.196      +0.685     +0.047
fayette_core              PASS, 30 passed                58.323      +1.628     +0.068
fayette_core_eco          PASS, 32 passed                58.462      +1.626     +0.068
fayette_core_metal        PASS, 32 passed                58.462      +1.626     +0.068
fayette_core_recovery     PASS, 32 passed                54.442      +1.626     +0.068
========================= ============================== =========== ========== =========

The four failed steps are release 1.4's listed misses, as in run 027:
``recovery-interface``, ``recovery-eq-release``, ``recovery-eq-selftest``
and ``recovery-timing-compare``. Release 1.4's final DEFs equal those of the
working build byte for byte.

2 Figures
=========

The power tables, the calibration, and the worst tables of the supply and
signal-net checks equal those of run 028 byte for byte, so the figures of
run 028 and of the integration notes, section 13, hold for this run.
