.. ===========================================================================
.. constraints.rst : timing constraints of both levels
.. ===========================================================================

=====================================
Fayette-BSG timing constraints
=====================================

1 Clocks and modes
==================

The core is timed in two modes at both levels. In ``func`` the three clocks
run at their functional rates and are mutually asynchronous. In ``shift``
every clock port runs at 25 MHz and the clocks stay asynchronous. The
partition has ``clk_core`` alone. The following table gives the clocks
(Fayette-BSG specification, section 2.1).

============ ========= ========== ================= ================
Clock        Mode      Period     Setup uncertainty Hold uncertainty
============ ========= ========== ================= ================
clk_core     func      7.512 ns   0.2254 ns         0.05 ns
clk_host     func      10.0 ns    0.30 ns           0.05 ns
clk_apb      func      20.0 ns    0.60 ns           0.05 ns
every clock  shift     40.0 ns    1.20 ns           0.05 ns
============ ========= ========== ================= ================

Setup uncertainty is 3% of each period. The mode is fixed by case analysis
on two ports, as the following table shows.

============ ====== ======= ===================================================
Port         func   shift   Effect
============ ====== ======= ===================================================
scan_en      0      1       scan flops shift and every clock gate is held open
test_mode    0      1       reset synchronizers pass their reset ports through
============ ====== ======= ===================================================

The constraints are kept by level and mode, and the shared parts are
sourced by the mode files. The following table lists the files.

=============================== ======================================================
File                            Contents
=============================== ======================================================
beacon_group.func.sdc           partition clock, mode and port budgets, func
beacon_group.shift.sdc          partition clock, mode and port budgets, shift
fayette_core.func.sdc           top clocks, mode and port budgets, func
fayette_core.shift.sdc          top clocks, mode and port budgets, shift
fayette_core.scan.sdc           scan chain ports of the top by clock domain
fayette_core.crossings.sdc      crossing and reset exceptions of the top, both modes
common.sdc                      derates, design rules and port environment
=============================== ======================================================

Port budgets use the sign-off procedure ``at_mean_arrival``, so they count
from the mean clock arrival at the registers once the clock tree is built.
The flow sources each SDC again after clock tree synthesis with
``::clock_tree_built`` set to 1.

2 Derates and design rules
==========================

Cells and nets are derated by 10% early and late at every corner. The figure
covers 5% on-chip variation and the 5% aging derate on late cells at the
slow corner, since one derate holds for every corner. The design rules are
given in the following table.

========================== ============= ======================================
Rule                       Value         Objects
========================== ============= ======================================
max transition, data       0.75 ns       the design
max transition, clock      0.40 ns       every clock path
max fanout                 8             the design, as the standard cells allow
driving cell               sg13g2_buf_4  every input, clocks included
load                       50 fF         every output
========================== ============= ======================================

The flow sets ``::no_port_drivers`` to 1 while it writes the partition's
timing views, so that the driving cell is not counted into every arc of the
views.

3 Top-level port budgets
========================

Every budget of the top comes from the specification's limit (Fayette-BSG
interface, section 3.1). Each port is timed against the clock of its
interface, with a minimum delay of 0. The following table gives the maximum
input and output delays.

============================================= =========== ========== ==========
Ports                                         Clock       func       shift
============================================= =========== ========== ==========
epoch_strobe                                  clk_core    3.0 ns     12.0 ns
dacN_i, dacN_q, dacN_frame                    clk_core    3.4 ns     12.0 ns
host_valid, host_data, host_ready             clk_host    4.5 ns     12.0 ns
apb_psel, apb_penable, apb_pwrite, apb_paddr  clk_apb     8.0 ns     12.0 ns
apb_pwdata                                    clk_apb     8.0 ns     12.0 ns
apb_prdata, apb_pready, apb_pslverr           clk_apb     8.0 ns     12.0 ns
scan_en, test_mode                            clk_core    3.0 ns     12.0 ns
scan_in, scan_out                             their chain 3.0 ns     12.0 ns
============================================= =========== ========== ==========

The reset ports are asynchronous and carry no input delay (section 6).
Scan ports are timed on the clock of their chain. The top has 20 chains, as
the following table shows.

=============== =========== ===================================================
Chains          Clock       Flops
=============== =========== ===================================================
0 to 15         clk_core    chain 4g + c is chain c of partition u_group<g>
16, 17          clk_core    the top's own clk_core flops
18              clk_host    the top's clk_host flops
19              clk_apb     the top's clk_apb flops
=============== =========== ===================================================

4 Partition port budgets
========================

4.1 Paths between the levels
----------------------------

Paths between the levels carry no logic. An input of the partition is
launched by a register of the top in the west strip and crosses at most the
west strip (90 um in the present floorplan) and a 35 um channel to the
partition's west edge, where it is registered. ``psum_data`` is launched by
a partition register at the east edge and crosses the east strip (283 um)
to a register of its crossbar slice.
Only the clock root is shared, so the 10% derate on about 3 ns of
unshared clock on each side costs 0.3 ns at each end.

The following table gives the fixed cost of each part at the slow corner,
with the 10% late derate on cells. Wire RC over such lengths stays below
10 ps.

=================================================== ========= ==========
Part                                                Input     Output
=================================================== ========= ==========
register clock to output (flop with a repeater)     0.33 ns   0.33 ns
repeater or port buffer at the launching level      0.21 ns   0.21 ns
derate on the launching level's own clock           0.30 ns   0.30 ns
repeater or port buffer at the capturing level      0.21 ns   0.26 ns
register setup                                      0.23 ns   0.23 ns
derate on the capturing level's own clock           0.30 ns   0.30 ns
setup uncertainty                                   0.23 ns   0.23 ns
Total                                               1.81 ns   1.86 ns
=================================================== ========= ==========

4.2 Budgets
-----------

The period less the setup uncertainty is split evenly between the levels,
(7.512 - 0.2254) / 2 = 3.64 ns, rounded down to 3.6 ns. Every input and
output of the partition gets a maximum external delay of 3.6 ns in
``func``. Each side's own cost is at most 1.0 ns, so either level keeps
more than 2.5 ns of margin whichever one is late.

The scan ports fit the same budget. ``scan_in`` arrives at the top's
3.0 ns port budget plus about 0.3 ns across the west strip, and
``scan_out`` leaves through about 0.3 ns across the east strip to the top's
3.0 ns budget.

The minimum external delay is 0 at every port. The fastest register clock
to output of the top at the fast corner (0.12 ns) covers the early derate
on the top's own clock branch there (10% of about 1.2 ns).

In ``shift`` every port of the partition gets 12.0 ns, as at the top. The
top's wires between its scan ports and the partition pins take under
0.5 ns, well inside the 14.8 ns that a 40 ns period leaves between two
12.0 ns budgets after uncertainty.

The partition's ``rst_core_n`` comes from a register of the top's reset
synchronizer and is timed as a synchronous input, so its recovery and
removal checks hold at the partition's registers. Its 3.6 ns budget leaves
3.69 ns for the reset tree across the partition. In ``shift`` the top's
bound of one core period on its reset ports (section 5) also covers the
path through the synchronizer bypass into the partition, so the partition's
reset tree must stay well under 7.5 ns in that mode too.

5 Crossings and resets
======================

Every path between ``clk_core``, ``clk_host`` and ``clk_apb`` ends at a
synchronizer or at data that a synchronized flag qualifies. Such paths are
bounded by ``set_max_delay -ignore_clock_latency`` to one core period
(7.512 ns, the specification's limit) and have no hold check. Neither
clock groups nor full false paths are used, so every crossing keeps a
bound.

The reset ports ``rst_core_n``, ``rst_host_n`` and ``rst_apb_n`` are asserted
asynchronously and released through a two-stage synchronizer in their own
domain (Fayette-BSG interface, section 2.1). In ``func`` they reach only
the synchronizers and the asynchronous combining of the shared logic. In
``shift`` the synchronizers pass them through to every register. In both
modes they are bounded to one core period and have no hold check.

6 Exceptions
============

The following table lists every exception with its reason. Each one also
carries its reason in a comment above it in the SDC.

==== ====================================== ======== =============================================
No.  Exception                              Level    Reason
==== ====================================== ======== =============================================
1    case analysis on scan_en               both     fixes the mode: 0 in func, 1 in shift
2    case analysis on test_mode             both     0 in func, where resets pass the
                                                     synchronizers, 1 in shift, where they
                                                     bypass them
3    max delay 7.512 ns between each pair   top      asynchronous crossings through synchronizers
     of clocks, ignoring clock latency               or qualified data, bounded so that Gray
                                                     pointer bits and held data settle before
                                                     the fastest clock samples them
4    false path, hold only, between each    top      no hold relation exists between
     pair of clocks                                  asynchronous clocks
5    max delay 7.512 ns from the reset      top      asynchronous assertion, bounded to one core
     ports, ignoring clock latency                   period to the synchronizers and, in shift,
                                                     through the bypass to every register
6    false path, hold only, from the        top      an asynchronous reset port has no hold
     reset ports                                     relation to any clock
==== ====================================== ======== =============================================
