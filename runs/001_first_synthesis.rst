.. ===========================================================================
.. 001_first_synthesis.rst : first synthesis of both levels
.. ===========================================================================

================================
Run 001: first synthesis
================================

Both levels were synthesized at full size as soon as their RTL existed,
with ``INTERP_SPAN`` at its planned 4, the slow corner's cells and SRAM
views, wires from the technology LEF, and the func constraints.

The following table gives the counts against the specification's
estimates and the size limit (1.5 times ``cells``).

============= ========= ============= ======= ========== =========== ====================
Level         Cells     Logic cells   Flops   Estimate   Size limit  Worst setup slack
============= ========= ============= ======= ========== =========== ====================
beacon_group  9,358     9,148         1,916   18,000     54,000      -0.219 ns
fayette_core  22,509    21,786        3,324   13,000     39,000      -0.712 ns
============= ========= ============= ======= ========== =========== ====================

The partition is at half its estimate, and the top at 1.7 times its
estimate. The summing crossbar holds about 19,000 of the top's cells: each
of 16 inputs is shifted by its crosspoint's gain exponent and added into
each of four channels, which the plan's estimate did not count.

Both levels missed setup at synthesis. The partition's worst path ran
from the gain register into the gain product's partial sums
(``u_gain.u_product.part[17]``), and the top's from a crosspoint setting
through its shift into the slice's local sum
(``u_crossbar.g_slice[3].u_slice.local_sum[85]``). Both paths were built of
ripple-like adders. Synthesis estimates timing without the constraints'
derate, so it judged them met and kept the smallest adders (run 002).

The top's 2,938 ``clk_core`` flops need more than the plan's two chains of
at most 1,000 flops, so the top's scan ports became 22 chains (four on
``clk_core``) before the ports were frozen.
