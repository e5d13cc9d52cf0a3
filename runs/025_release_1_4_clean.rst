.. ===========================================================================
.. 025_release_1_4_clean.rst : release 1.4's configurations from a clean checkout
.. ===========================================================================

=====================================================================
025 Release 1.4: both configurations from a clean checkout
=====================================================================

1 Run
=====

A fresh clone of commit ``6cae57b`` (release 1.4), with an empty build
folder and an empty home, ran ``make signoff-recovery-beacon_group`` and
``make signoff-recovery-fayette_core``, which build releases 1.1 to 1.3 as
far as release 1.4 needs them and then release 1.4's partition and top, and
then ``signoff run --release`` of both release 1.4 configurations
(``/var/cache`` script, not committed, in the manner of run 022). The
following table gives what it printed.

========================================= ========= ========================================
Step                                      Time      Result
========================================= ========= ========================================
``make signoff-recovery-beacon_group``    634 s     SIGNOFF PASS, 31 passed, record 18 of 18
``make signoff-recovery-fayette_core``    1,379 s   SIGNOFF PASS, 32 passed, record 20 of 20
``--release beacon_group_recovery``       283 s     SIGNOFF PASS
``--release fayette_core_recovery``       1,068 s   SIGNOFF PASS
========================================= ========= ========================================

The final DEFs of both levels equal those of run 024 byte for byte, and
every sign-off figure equals run 024's. The lock check is not applicable
outside the project's own checkout; it passed in run 024. In the release
runs the sign-off command leaves out the kit's extra DRC rules for a
release of over 10,000 cells; they ran and passed in the whole runs.

2 Not run
=========

The whole ``make signoff`` of all seven configurations with the project's
checks, and the hand-off views of release 1.4, were not run from a clean
checkout. A first attempt at commit ``05717d2`` stopped at the partitions'
step, because a clean parallel make asked for release 1.4's final partition
files before the layout's own make had written them; commit ``6cae57b``
fixes the rule, and the whole sequence (about 2 h 45 min) did not fit in
the time left. The project's checks of release 1.4 were run in the working
build (run 024): ``recovery-interface``, ``recovery-eq-release``,
``recovery-eq-selftest`` and ``recovery-timing-compare`` fail there, as
run 024 lists.
