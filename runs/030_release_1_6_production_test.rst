.. ===========================================================================
.. 030_release_1_6_production_test.rst : release 1.6's patterns and their validation
.. ===========================================================================

=====================================================================
030 Release 1.6: production test on release 1.4's layouts
=====================================================================

1 Run
=====

The production-test steps of ``make signoff`` ran in turn in the working
build on release 1.4's routed netlists, from an empty ``build/dft`` (the
solver package installed anew into its venv), at eight threads. No layout,
configuration or limit changed, so no sign-off configuration ran. The
following table gives the steps on the sources of commit ``0b79a7c``.

============================ ======= ================================================
Step                         Time    Result
============================ ======= ================================================
``dft-sat-selftest``         7 s     PASS, 5 cases, the three bad cases fail
``dft-memory-selftest``      53 s    PASS, memory test and macro-pin fault simulation,
                                     every planted class seen in the model
``dft-memory-models``        2 s     PASS, 7 planted copies of the kit's model
``dft-generate-repeat``      188 s   PASS, two generations, equal digests
``dft-generate-selftest``    5 s     PASS, the small case and its three bad inputs
``dft-validate``             337 s   PASS, STIL of both sets, 5 simulations, 0 mismatches
``dft-validate-selftest``    404 s   PASS, 112 planted faults and 8 model runs
``dft-scan-timing``          23 s    PASS, both trees at slow and fast
``dft-scan-timing-selftest`` 6 s     PASS, five bad cases fail
============================ ======= ================================================

The first pass of ``dft-validate-selftest`` failed because the macro models
were missing: ``dft/validate.mk`` named the models' list with the same
variable as ``dft/memory.mk`` named their folder, so the models went into
a folder called ``models.txt``. The list is now ``VALIDATE_MODELS``, and
the failing cases need the models target first.

A review of the chain test classes then found 88 flops whose D and scan
input are the same net, where the stitch follows a functional shift
register. Such a flop shifts with either value of its scan enable, so a
scan enable stuck at 0 there is not seen by the chain test. Commit
``dd7893f`` counts a scan enable for the chain test only where D and the
scan input differ, and the solver proves those 88 faults redundant. The
generation, validation and failing cases ran again on it (``dft-generate
-repeat`` 172 s, ``dft-validate`` 317 s, ``dft-validate-selftest`` 384 s,
all PASS). One stuck-at pattern fewer survives compaction. The figures
below are those of ``dd7893f``.

2 Coverage
==========

The following lines come from ``build/dft/generate/coverage.rpt``.

::

    Patterns                                     1685
      chain test                                 1
      reset                                      3
      stuck-at (one capture pulse each)          1681
    Load length (shift cycles)                   742
    Test time at 25 MHz                          50.108 ms

    Scope              faults  test cov. fault cov.  test cov. fault cov.
                    collapsed         collapsed (%)       uncollapsed (%)
    block              386330      99.12      96.25      99.16      97.08
    top                139270      99.53      96.07      99.14      96.71
    u_group0            61758      98.89      96.35      99.18      97.30
    u_group1            61814      98.89      96.35      99.19      97.31
    u_group2            61738      98.89      96.34      99.18      97.29
    u_group3            61750      98.89      96.34      99.18      97.29

Of 3,387 stuck-at patterns that the random and SAT steps made, compaction
kept 1,681 (1,552 on ``clk_core``, 111 on ``clk_host``, 18 on
``clk_apb``). No fault aborted at 10,000 conflicts and none was left
undetected without a class. The first generation of the session, before
the memory test counted the output registers' scan enables and the
macros' tie cells, gave the partitions 98.01%; those 4,420 faults were then
simulated through the macro model, 2,104 of them detected.

3 Memory test and validation
============================

The following lines come from ``build/dft/memory/memory_reach.rpt`` and
``build/dft/validate/validate.rpt``.

::

    Cells reached          260096
    Cells unreached          2048

    run               mode      patterns  compared    masked      mismatches  wall s
    memory_parallel   parallel  5120      2734080     55951360    0           288
    stuck_parallel_a  parallel  831       9176002     348920      0           87
    stuck_parallel_b  parallel  830       9135358     378102      0           88
    stuck_serial      serial    24        267358      7730        0           11
    memory_serial     serial    12        4272        133272      0           4

The memory run found all 20 macros' contents equal to the expected ones.
In the failing cases every planted fault failed its run (70 detected by a
pattern, 10 by a reset pattern, 24 of the chain test classes, 8 by the
memory test, over all five levels and 58 units), the six macro-fault
classes failed, the unreached column passed as untested and the kit's
model passed.

4 Timing of the trees
=====================

The following lines come from ``build/dft/timing/scan_tree.txt``.

::

    PASS slow setup flop_sce                 11462 of 11462 endpoints, worst +16.4675 ns at u_crossbar.g_slice[0].u_slice.g_crosspoint[3].setting[14]$_DFF_PN0_/SCE
    PASS slow setup gate_sce                 203 of 203 endpoints, worst +17.1549 ns at u_group2/u_accumulators.u_psum.u_gate.u_cell/SCE
    PASS slow setup memory_enable            20 of 20 endpoints, worst +17.4700 ns at u_group2/u_message_sram.u_macro/A_MEN
    PASS slow setup reset                    8546 of 8546 endpoints, worst +20.0257 ns at u_group3/u_rotator.u_sine_cosine.q[22]$_DFF_PN0_/RESET_B
    PASS slow setup gate_enable              21 of 21 endpoints, worst +20.3406 ns at u_crossbar.g_slice[2].u_slice.g_crosspoint[2].u_crosspoint_gate.u_cell/GATE
    PASS slow setup partition                4 of 4 endpoints, worst +25.1625 ns at u_group3/input_diode_85/A
    PASS fast hold flop_sce                  11462 of 11462 endpoints, worst +0.0420 ns at u_host_ingress.u_scheduler.g_port[1].data[49]$_DFF_P_/SCE
    PASS fast hold gate_sce                  203 of 203 endpoints, worst +0.8869 ns at u_apb_regfile.u_slave.u_prdata_gate.u_cell/SCE
    PASS fast hold memory_enable             20 of 20 endpoints, worst +0.6484 ns at u_group1/g_state[0].u_sram.u_macro/A_MEN
    PASS fast hold reset                     8546 of 8546 endpoints, worst +0.3191 ns at u_apb_regfile.u_slave.settle[1]$_DFF_PP0_/RESET_B
    PASS fast hold gate_enable               21 of 21 endpoints, worst +0.5278 ns at u_apb_regfile.u_slave.u_prdata_gate.u_cell/GATE
    PASS fast hold partition                 4 of 4 endpoints, worst +0.5145 ns at u_group2/input_diode_85/A

5 Digests
=========

The following table gives the SHA-256 digests of the hand-off views.

======================== ==================================================================
File                     SHA-256
======================== ==================================================================
``stuck.stil``           ``5fecea02701bdc5024e862d293e3883b9d5a7031c42528efcdafeef2ea06f304``
``memory.stil``          ``6c663554a70f5e049ead2d00687c024233bc76e18e3f31dccaefd8398c1a55fd``
``chains.txt``           ``5cf98f830ee28cfe0ff317a256477e94c3dae41e2ece1aaaecc61d6c24798e81``
``stuck.pat``            ``eb4075395c6b080b81e795a87b7256fdc54861246c35a21bb78e0fd2f941668c``
``faults.txt``           ``4bac5ad1d49c4a787791720b8c61a5ba8adb420ffeeef0f8c25f791e6b41fbd3``
``memory.pat``           ``e3ce3dba3ff1aa30d59b1387aab1e3b7f2d77b86de4409459723a180ec5afeb9``
``memory_contents.txt``  ``81a44f36f70db3e474f6275db5fb281940aac07b0c481b3d28e4f98b6a9d704c``
======================== ==================================================================

A fresh clone of ``dd7893f`` with an empty build folder and an empty home,
with only release 1.4's layout folder linked in from the working build,
ran the same nine steps: all passed (generation 167 s for both runs,
validation 304 s, failing cases 357 s), and every digest above came out
the same.

6 Not run
=========

The clean-checkout ``make signoff`` of release 1.6 did not run: the
patterns were ready too late in the session for a run of over three hours.
The steps above ran in the working build only, where release 1.4's
layouts are those of run 027.
