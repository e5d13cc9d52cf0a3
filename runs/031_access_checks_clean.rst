.. ===========================================================================
.. 031_access_checks_clean.rst : access checks in func only, clean make signoff
.. ===========================================================================

=====================================================================
031 Memory-port access checks in func only: make signoff, clean
=====================================================================

1 Cause
=======

A simulation of the partition in shift with random write-port inputs
stopped at the access check of ``memory_port`` that forbids a host
request in a cycle with a slot access. In shift and capture every input
of the partition comes from a scan flop of the top, so the registered
``hw_valid`` meets slot accesses, yet no macro gets two accesses in a
cycle: the macro enables are held at 0 in shift, and in capture the port
gives the macro the slot access and drops the host write. The checks were
qualified by the core reset alone. With shift exempted the same check
still fired in the capture cycle.

Commit ``fb5066f`` qualifies both checks of the block by ``func``
(``scan_en`` and ``test_mode`` 0), for which ``memory_port`` takes the
partition's ``test_mode``. The memory-idle and power patches are written
again against the new lines, with the same changes. The RTL's only other
check, on host writes after a host reset at the top, already holds only
with ``test_mode`` at 0, which both test modes set to 1.

2 Test before and after
=======================

The partition's test-mode bench (testbench, section 11) ran on the RTL of
release 1.6 (commit ``dd7893f``) and then on the mended RTL. Before, all
four runs stop at the host request check in the second shift cycle.

::

    test-modes release14: FAIL, exit code 1, [7606000] %Error: memory_port.sv:81: Assertion failed in beacon_group_test_modes_tb.u_dut.g_state[2].u_port: 'assert' failed.
    test-modes release11: FAIL, exit code 1, [7606000] %Error: memory_port.sv:76: Assertion failed in beacon_group_test_modes_tb.u_dut.g_state[2].u_port: 'assert' failed.
    test-modes four-state release14: FAIL, exit code 1, ASSERTION FAILED build/recovery/rtl/memory_port.sv:81 in beacon_group_test_modes_tb.u_dut.g_state[2].u_port
    test-modes four-state release11: FAIL, exit code 1, ASSERTION FAILED rtl/memory_port.sv:76 in beacon_group_test_modes_tb.u_dut.g_state[2].u_port

After, the four runs pass, and the self-test's bad variants fail where
they must (``make test-modes test-modes-selftest``, 51 s in the working
build).

::

    release14 mended: TEST MODES PASS seed 1: 64 captures, 6 frames played after the core reset
    release14 mended four-state: TEST MODES PASS seed 1: 64 captures, 6 frames played after the core reset
    release14 reset_only: exit code 1, in shift: [7606000] %Error: memory_port.sv:84: Assertion failed in beacon_group_test_modes_tb.u_dut.g_state[2].u_port: 'assert' failed.
    release14 scan_enable_only: exit code 1, in capture: [12166000] %Error: memory_port.sv:84: Assertion failed in beacon_group_test_modes_tb.u_dut.u_schedule_port: 'assert' failed.
    test-modes-selftest: PASS, the mended RTL passes and each variant stops at the host request check

In Verilator, seeds 2 to 20 pass on both releases, with 228 to 279 host
writes on a busy macro in shift and 24 to 37 in capture.

3 Netlists unchanged
====================

Each synthesis target ran on commit ``dd7893f`` and on the mended RTL.
The following table gives the first 16 hexadecimal digits of each
netlist's SHA-256, equal in every row.

====================================== ============================== ==================
Netlist                                Release                        SHA-256
====================================== ============================== ==================
``beacon_group/synth/beacon_group.v``  1.1 partition                  ``fde7faa506ec2c67``
``fayette_core/synth/fayette_core.v``  1.1 and 1.2 top                ``072bf6a9055f8d7d``
``eco/beacon_group/synth``             1.2 partition                  ``cb5708c680f05eb6``
``metal/fayette_core/synth``           1.3 top                        ``03e140c4b1f6a52e``
``recovery/beacon_group/synth``        1.4 partition                  ``3aaf4481582bfd40``
``recovery/fayette_core/synth``        1.4 top                        ``1046798a57641194``
====================================== ============================== ==================

The layout stages read these netlists and scripts that did not change, so
every layout is as released. The sign-off mutant draw of the partition
(``signoff run signoff/beacon_group.toml --only mutants``) gave the same
30 and 20 mutants with the same verdicts on both commits; only the source
line numbers and the first run that catches each mutant differ. Survivor
111 (``frame_start_reg`` never reset) is in both and is now listed in the
testbench notes, section 5.

4 Make signoff from a clean checkout
====================================

A fresh clone of commit ``fb5066f`` (the mend, with the limits files as
locked now), with an empty build folder and an empty home, ran ``make
signoff`` in 3 h 33 min. The following table gives what it printed.

=================================== ============ ============================================
Steps                               Time         Result
=================================== ============ ============================================
``signoff-partitions``              1,231 s      three partitions, SIGNOFF PASS each
``signoff-tops``                    2,467 s      four tops, SIGNOFF PASS each
the project's checks up to          6,716 s      81 passed, 4 failed, as listed below
``service-selftest``
release 1.5's service steps after   1,120 s      11 passed
it, eight at a time
release 1.6's production test       1,233 s      9 passed
=================================== ============ ============================================

The four failed steps are release 1.4's listed misses, as in runs 027 and
029: ``recovery-interface``, ``recovery-eq-release``, ``recovery-eq-selftest``
and ``recovery-timing-compare``. The same clone, brought to commit
``cfa1166``, which adds the test-mode bench, then ran ``test-modes`` (19 s)
and ``test-modes-selftest`` (31 s) in the same build folder, both PASS.

The following table gives each configuration's verdict. Every figure that
sign-off records equals the committed record (``runs/signoff.csv``) to its
six digits, and power and slack equal run 029's.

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

The new optional at-speed entries of the limits give the note
``[[timing.clock]] atspeed matches no mode``, since no configuration has an
at-speed mode.

5 Equivalence with the mended RTL
=================================

The project's proofs of the routed netlists of every release against the
RTL that make builds from the mended sources (with ``scan_en`` at 0)
passed: ``eq-final-beacon_group`` and ``eq-final-fayette_core`` (release
1.1), ``eco-eq`` (release 1.2, also against release 1.1's RTL),
``metal-eq`` (release 1.3) and ``recovery-eq`` (release 1.4, partition
and top). ``eq-final-selftest`` and ``metal-eq-selftest`` pass;
``recovery-eq-release`` and ``recovery-eq-selftest`` are among the listed
misses above. In every configuration sign-off's own check proved the
routed outputs equal to the synthesized netlist (161 of 161 outputs in a
partition, 167 of 167 at a top).

6 Production test
=================

The production-test steps gave run 030's digests (first and last eight
hexadecimal digits of the SHA-256).

================ ===================
File             SHA-256
================ ===================
``stuck.stil``   5fecea02...ea06f304
``memory.stil``  6c663554...8c1a55fd
``stuck.pat``    eb407539
``faults.txt``   4bac5ad1
``chains.txt``   5cf98f83
================ ===================

7 Layout digests
================

The following table gives the first 16 hexadecimal digits of the SHA-256
of each final DEF of this run, for later runs to compare with. Earlier
runs recorded none, so these were not compared with a run before the
mend.

============================================ ==================
DEF                                          SHA-256
============================================ ==================
``beacon_group/final/14_final.def``          ``0f502f389888246b``
``fayette_core/final/13_final.def``          ``d468fd3245a3b204``
``eco/beacon_group/final/14_final.def``      ``7991f8db68906da6``
``eco/fayette_core/final/13_final.def``      ``8ba9c41f404bd587``
``metal/fayette_core/final/13_final.def``    ``f1d35c3ec4c52f83``
``recovery/beacon_group/final/14_final.def`` ``63bb301d302c3b06``
``recovery/fayette_core/final/13_final.def`` ``03ab73cc5fdbad5c``
============================================ ==================

8 Not checked
=============

The layouts of this run were not compared byte for byte with release
1.6's, whose build was no longer on the machine. They rest on the equal
netlists above and on the unchanged layout scripts, and every figure that
sign-off records is equal. The GDS files were not digested. The
test-mode bench runs on RTL only, and not through the routed netlists.
