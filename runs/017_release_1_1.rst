.. ===========================================================================
.. 017_release_1_1.rst : capture mode, views, fill, power and current density
.. ===========================================================================

=====================================================================
017 Release 1.1: capture, views in every mode, fill, long-life checks
=====================================================================

Run 017 built both levels of release 1.1 in the working build from
commit ``15d3aff`` (layout) and ran the whole sign-off of each level with
``--record``, the release runs of the sign-off command, and every project
check of ``make signoff`` (commits up to ``e5cce6b``). The RTL is that of
release 1.0. A rebuild from a clean checkout was not run in the same
session: with fill, sign-off's drc of the top alone takes about 32
minutes and the partition's 16, and the whole sequence did not fit
before the session's landing time.

1 Capture mode and the reset ports
==================================

Both levels gained the mode ``capture`` (``scan_en`` 0, ``test_mode`` 1,
40 ns clocks). In shift and capture the reset ports are now tester inputs
on the test clock of their domain. With the crossing bounds of release 1.0,
which started at the clocks, the top then failed setup on three paths from
a reset port into another domain's reset-request synchronizer::

    fail setup/shift/slow_1p08V_125C: -7.4039 ns (at least 0), rst_core_n to
        u_apb_regfile.u_slave.u_core_active_sync.stage1$_DFF_PP0_/D; 3 of 7606 endpoints miss

The one-period bound counted the port's 12 ns tester budget. A false path
on those paths left them unbounded (``constrained`` failed). The bounds
now start at the registers of each domain, and the three paths are timed
at the 40 ns test period. Removal from the reset ports is timed in both
test modes: flat, ``rst_core_n`` reaches 8,411 registers, every one
timed, with +0.123 ns at the fast corner; ``rst_apb_n`` has +0.047 ns.

2 Timing views
==============

Run on the views of release 1.0 with the 1.0 shift constraints, the new
accuracy step fails::

    beacon_group shift_slow: recovery through u_group0/rst_core_n optimistic by 0.933 ns,
        views +2.697, flat +1.764 (rst_core_n to u_group0/u_stepper.u_line.q[98]$_DFF_PN0_/RESET_B)
    views accuracy: FAIL, 1883 faults

The top bounded its reset ports with ``set_max_delay
-ignore_clock_latency`` while the view's arc credits the partition's
clock tree. With the test-mode constraints the same views are within
0.008 ns. The views are now written with the mode ports free, and the
top's views read both levels flat. The hand-off writes them from
sign-off's extraction, since the flow's extraction gives the trunk its
double width, which sign-off's does not.

============ ======== ============= ==================
Level        Check    1.0, shift    Now, every mode
============ ======== ============= ==================
beacon_group recovery +0.933 ns     +0.007 ns
beacon_group setup    +0.024 ns     +0.007 ns
beacon_group hold     +0.032 ns     +0.007 ns
fayette_core setup    +0.039 ns     +0.008 ns
fayette_core hold     +0.048 ns     +0.008 ns
============ ======== ============= ==================

3 Fill
======

A first fill left TopMetal2 empty in the partition, since the top runs its
straps there, and the partition's drc failed::

    fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'

With the top's straps at 75.6 um, each partition met them 12.18 um
further along their pitch than the one below, so no fill pattern of the
partition could clear all four. The strap pitch became 109.74 um, seven of
which make the partitions' pitch of 768.18 um. The partition fills
TopMetal2 between the crossing places (32.7%), and the top's fill stage
checks the 56 crossings. The partition's abstract had then gained a
TopMetal2 obstruction from the fill and was written again without it.
Both levels pass the kit's density rules. Sign-off's extraction leaves the
fill out, so its timing figures equal release 1.0's; the flow's extraction
gives the fill's cost (Fayette-BSG floorplan, section 15).

4 Results
=========

The following table gives sign-off's figures (slack in ns, slow corner
for setup, fast corner for hold and removal).

================================ ============== ==============
Figure                           beacon_group   fayette_core
================================ ============== ==============
Setup, func                      +0.705         +1.628
Setup, shift and capture         +23.818        +3.159
Hold and removal                 +0.061         +0.068
Checks passed, whole run         29, record     30, record
                                 written        written
Release run                      30, PASS       31, PASS
drc time (whole run)             959 s          1,897 s
================================ ============== ==============

The project's checks all passed: equivalence of both routed netlists
(1,408 and 688 points) and its self-test, trunk reports, scan shift,
flat timing in three modes, flat clock, utilization, total IR drop
(0.083% VDD, 0.097% VSS), goals, power by corner and mode, current density
at the worst power case (tightest supply segment 40.7%, clock 68.3%,
drop 0.082% and 0.093%), the self-tests and ``make handoff``.

5 Not run or open
=================

* The clean-checkout rebuild of the release.
* The kit's extra DRC rules at the top (over 90 minutes without ending on
  the filled GDS in a trial run); the partition ran them.
* Global routing of the top leaves 154 gcell edges over the adjusted
  capacity (24 in run 015); the router's overflow is zero.
