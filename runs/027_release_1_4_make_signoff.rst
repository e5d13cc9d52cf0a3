.. ===========================================================================
.. 027_release_1_4_make_signoff.rst : release 1.4's whole make signoff, clean
.. ===========================================================================

=====================================================================
026 and 027 Release 1.4: the whole make signoff from a clean checkout
=====================================================================

1 Run 026
=========

A fresh clone of release 1.4's commit ``6cae57b``, with an empty build
folder and an empty home, ran ``make signoff`` and then ``make
recovery-handoff`` (``/var/cache`` script, not committed, in the manner of
run 025). The partitions' step failed after 627 s.

.. code-block:: text

    [ERROR ORD-0007] build/eco/beacon_group/route/13_1_eco.odb does not exist.
    make[4]: *** [flow/flow.mk:186: build/eco/beacon_group/route/13_2_fill.odb] Error 1
    make[2]: *** [eco/recovery.mk:140: signoff-recovery-beacon_group] Error 2
    SIGNOFF PASS beacon_group_eco: 31 passed; not applicable: lock, levels, faults

The partitions' sign-off runs go side by side. Release 1.4's rule made its
partition layout in a make of its own, which built release 1.2's partition
layout while release 1.2's sign-off rule was building the same stages, and
the fill stage started before the other make had written the logic ECO's
database. Commit ``0c05609`` makes release 1.4's rule wait for release
1.2's partition files in the outer make, which builds them once. The run
was stopped there.

2 Run 027
=========

The same script ran on commit ``0c05609``, which is release 1.4 with that
rule only. The following table gives what it printed.

================================= ============ ============================================
Step                              Time         Result
================================= ============ ============================================
``signoff-partitions``            1,275 s      three partitions, SIGNOFF PASS each
``signoff-tops``                  2,225 s      four tops, SIGNOFF PASS each
the project's 79 other steps      7,465 s      75 passed, 4 failed, as listed below
``make signoff`` in all           10,965 s     exit 2 on the four failed steps
``make recovery-handoff``         3 s          passed (its views were made inside
                                               ``make signoff``, 172 s)
================================= ============ ============================================

The following table gives each configuration's verdict and figures.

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

The lock check is not applicable outside the project's own checkout. Release
1.4's final DEFs of both levels equal those of the working build (runs 024
and 025) byte for byte.

The four failed steps are the misses that run 024 lists:
``recovery-interface`` (the interface against release 1.2),
``recovery-eq-release`` and ``recovery-eq-selftest`` (the partition's
register-by-register comparison with release 1.3's RTL) and
``recovery-timing-compare`` (1.4 to 1.7 ps against sign-off on budgeted
port paths at the slow corner, whose cause the integration notes give in
section 13.6). Every configuration is SIGNOFF PASS in one ``make signoff``
from a clean checkout, and the project's own checks pass but for these four.
