.. ===========================================================================
.. constraints.rst : timing constraints of both levels
.. ===========================================================================

=====================================
Fayette-BSG timing constraints
=====================================

1 Clocks and modes
==================

The core is timed in three modes at both levels. In ``func`` the three
clocks run at their functional rates and are mutually asynchronous. The two
test modes, ``shift`` and ``capture``, run every clock port at the tester's
25 MHz, and the clocks stay asynchronous. ``shift`` moves the scan chains,
and ``capture`` takes one functional cycle into them. The partition has
``clk_core`` alone. The following table gives the clocks (Fayette-BSG
specification, section 2.1).

============ ========= ========== ================= ================
Clock        Mode      Period     Setup uncertainty Hold uncertainty
============ ========= ========== ================= ================
clk_core     func      7.512 ns   0.2254 ns         0.05 ns
clk_host     func      10.0 ns    0.30 ns           0.05 ns
clk_apb      func      20.0 ns    0.60 ns           0.05 ns
every clock  shift     40.0 ns    1.20 ns           0.05 ns
every clock  capture   40.0 ns    1.20 ns           0.05 ns
============ ========= ========== ================= ================

Setup uncertainty is 3% of each period. The mode is fixed by case analysis
on two ports, as the following table shows.

============ ====== ======= ======= ===========================================
Port         func   shift   capture Effect
============ ====== ======= ======= ===========================================
scan_en      0      1       0       scan flops shift and every clock gate is
                                    held open
test_mode    0      1       1       reset synchronizers pass their reset ports
                                    through
============ ====== ======= ======= ===========================================

The constraints are kept by level and mode, and the shared parts are
sourced by the mode files. The following table lists the files.

=============================== ======================================================
File                            Contents
=============================== ======================================================
beacon_group.func.sdc           partition clock, mode and port budgets, func
beacon_group.shift.sdc          partition mode, shift
beacon_group.capture.sdc        partition mode, capture
beacon_group.test.sdc           partition clock and port budgets, both test modes
fayette_core.func.sdc           top clocks, mode, port budgets and reset exceptions,
                                func
fayette_core.shift.sdc          top mode, shift
fayette_core.capture.sdc        top mode, capture
fayette_core.test.sdc           top clocks and port budgets, reset ports included,
                                both test modes
fayette_core.scan.sdc           scan chain ports of the top by clock domain
fayette_core.crossings.sdc      crossing exceptions of the top, every mode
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
Ports                                         Clock       func       test modes
============================================= =========== ========== ==========
epoch_strobe                                  clk_core    3.0 ns     12.0 ns
dacN_i, dacN_q, dacN_frame                    clk_core    3.4 ns     12.0 ns
host_valid, host_data, host_ready             clk_host    4.5 ns     12.0 ns
apb_psel, apb_penable, apb_pwrite, apb_paddr  clk_apb     8.0 ns     12.0 ns
apb_pwdata                                    clk_apb     8.0 ns     12.0 ns
apb_prdata, apb_pready, apb_pslverr           clk_apb     8.0 ns     12.0 ns
scan_en, test_mode                            clk_core    3.0 ns     12.0 ns
scan_in, scan_out                             their chain 3.0 ns     12.0 ns
rst_core_n                                    clk_core    none       12.0 ns
rst_host_n                                    clk_host    none       12.0 ns
rst_apb_n                                     clk_apb     none       12.0 ns
============================================= =========== ========== ==========

In ``func`` the reset ports are asynchronous and carry no input delay
(section 5). In the test modes the tester drives them like any other
input.
Scan ports are timed on the clock of their chain. The top has 22 chains, as
the following table shows.

=============== =========== ===================================================
Chains          Clock       Flops
=============== =========== ===================================================
0 to 15         clk_core    chain 4g + c is chain c of partition u_group<g>
16 to 19        clk_core    the top's own clk_core flops
20              clk_host    the top's clk_host flops
21              clk_apb     the top's clk_apb flops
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

In both test modes every port of the partition gets 12.0 ns, as at the top. The
top's wires between its scan ports and the partition pins take under
0.5 ns, well inside the 14.8 ns that a 40 ns period leaves between two
12.0 ns budgets after uncertainty.

The partition's ``rst_core_n`` comes from a register of the top's reset
synchronizer and is timed as a synchronous input, so its recovery and
removal checks hold at the partition's registers. Its 3.6 ns budget leaves
3.69 ns for the reset tree across the partition. In the test modes the
top's ``rst_core_n`` port reaches it through the synchronizer bypass. The
top then times that path as a tester input on ``clk_core`` (section 5), so
recovery and removal inside the partition are checked against the same
clock and the same tree as in the partition's own run.

5 Crossings and resets
======================

Every path between ``clk_core``, ``clk_host`` and ``clk_apb`` ends at a
synchronizer or at data that a synchronized flag qualifies. Such paths are
bounded by ``set_max_delay -ignore_clock_latency`` to one core period
(7.512 ns, the specification's limit) and have no hold check. The bounds
start at the registers of each domain. Neither clock groups nor full false
paths are used, so every crossing keeps a bound.

The reset ports ``rst_core_n``, ``rst_host_n`` and ``rst_apb_n`` are asserted
asynchronously and released through a two-stage synchronizer in their own
domain (Fayette-BSG interface, section 2.1). In ``func`` they reach only
the synchronizers and the reset-request synchronizers of the other
domains, and they are bounded to one core period with no hold check.

In ``shift`` and ``capture`` the synchronizers pass each port straight to
every register of its domain, the partitions' registers included for
``rst_core_n``. The tester drives the ports on the test clock of the
domain that they reset, with the 12.0 ns budget of every test-mode input.
Recovery and removal are therefore timed from the ports, and no hold false
path covers them. A port also reaches the first stage of the other
domains' reset-request synchronizers. The one-period bound can't hold from
a port whose budget already takes 12.0 ns, so those three paths are timed
at the 40 ns test period, with the hold false path between the clocks.
The crossing check takes them as synchronizers.

6 Exceptions
============

The following table lists every exception with its reason. Each one also
carries its reason in a comment above it in the SDC.

==== ====================================== ======== =============================================
No.  Exception                              Level    Reason
==== ====================================== ======== =============================================
1    case analysis on scan_en               both     fixes the mode: 0 in func and capture, 1 in
                                                     shift
2    case analysis on test_mode             both     0 in func, where resets pass the
                                                     synchronizers, 1 in shift and capture,
                                                     where they bypass them
3    max delay 7.512 ns from the registers  top      asynchronous crossings through synchronizers
     of each clock to the other clocks,              or qualified data, bounded so that Gray
     ignoring clock latency                          pointer bits and held data settle before
                                                     the fastest clock samples them
4    false path, hold only, between each    top      no hold relation exists between
     pair of clocks                                  asynchronous clocks
5    max delay 7.512 ns from the reset      top,     asynchronous assertion, bounded to one core
     ports, ignoring clock latency          func     period to the synchronizers
6    false path, hold only, from the        top,     an asynchronous reset port has no hold
     reset ports                            func     relation to any clock
==== ====================================== ======== =============================================
