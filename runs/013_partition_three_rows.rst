.. ===========================================================================
.. 013_partition_three_rows.rst : partition in three macro rows at 2:1
.. ===========================================================================

=====================================================================
Run 013: the partition in three macro rows at 2:1
=====================================================================

1 Cause
=======

The first partition (runs 006 and 007) fixed its core width at 1,720 um
for a south row of three 256x64 macros and let the height follow from the
cell area, which gave 1,720.32 x 616.14 um, 2.79:1, against about 2:1 at
52%. Two 256x64 macros side by side need 1,609 um, so no two-row
arrangement reaches 2:1. The floorplan check now holds the core's aspect
to 1.8 to 2.2 and its starting utilization to 52% +/- 1, and fails the old
outline (case ``two_row_outline.def``)::

    FAIL aspect         core 1720.32 x 616.14 um is 2.79:1, outside 1.8 to 2.2

2 Floorplan
===========

The floorplan stage now takes the core's height at 2:1 from the netlist's
macro and cell area at 52% (to whole rows), then the width to whole
sites: 1,452.00 x 725.76 um, 3,025 sites by 192 rows, 51.99%. The three
256x64 macros stand in three rows (Fayette-BSG floorplan, section 2):

========= =============================== ============ ====================
Row       Macros, west to east            Orientation  Pins face
========= =============================== ============ ====================
North     word 0, message                 R0           north band
Middle    word 1                          R0           south band
South     word 2, schedule                MX           south band
========= =============================== ============ ====================

The message macro's address comes from the code phase in word 0, so it
shares the north band with word 0. Word 1's phase step takes the
acceleration held in word 2, so the middle macro faces the south band
with word 2. Macro origins lie on the row and Metal2 track grids. The clock
pin sits mid-west in the 8 um gap between two Metal5 supply straps of the
middle macro, at y = 364.98 um, and the trunk runs 810 um over the macro
to a ``sg13g2_buf_16`` with an ``sg13g2_antennanp`` at its input, just
east of the halo.

The placed picture showed the two west bands and the open east region as
planned. The first placement read +0.560 ns of setup slack at the slow
corner with ideal clocks; with the routing blockage of the table below it
reads -0.036 ns (TNS -0.309 ns), on paths that the repair after the clock
tree closes (+0.745 ns at global routing). The first routes showed four faults, each mended before the
next run:

================================= ============================================ ======================================
Seen                              Cause                                        Fix
================================= ============================================ ======================================
trunk report: a 1.05 um Metal4    the router narrowed the via stack down to    trunk nets routed first; every run of
run at single width at the        the branch buffer                            a trunk net on Metal4 or Metal5 takes
branch buffer                                                                  the rule's width
hold -0.052 ns at the fast        the tree reaches the west input registers    repair holds the data inputs to 0.2 ns
corner on hw_addr and             0.21 ns after the mean arrival, and the      beyond the budget (input_hold_margin)
frame_start                       gap grew by 0.15 ns from estimated wires
sign-off slew 0.79 ns on a 1.1 mm the scan enable net runs round the middle    design-rule repair keeps 30% of the
scan enable net (limit 0.75)      macro's east end                             slew limit in hand (was 15%)
8 wires in 7 tracks between the   the 3.84 um strip west of the middle macro   routing blockage on Metal1 to Metal4
die edge and the middle macro     was a short way from band to band            in that strip
================================= ============================================ ======================================

A pin-based hold uncertainty on the input registers was tried first for
the input hold. It also applied to the reset's removal checks, and repair
put a 0.7 ns delay cell on the shared reset tree, which took setup from
+0.756 to +0.186 ns. The margin now moves only the data inputs' minimum
budget.

3 Result
========

The following table compares the routed partition with the two-row layout
(run 007). Slack and figures marked sign-off come from the whole sign-off
run of this layout (29 checks passed, only ``record`` failed, since the
recorded figures were those of the old outline).

============================ ====================== ======================
Figure                       Two rows (run 007)     Three rows (run 013)
============================ ====================== ======================
Core                         1,720.32 x 616.14 um   1,452.00 x 725.76 um
Aspect                       2.79:1                 2.00:1
Die                          1,728.00 x 623.70 um   1,459.68 x 733.32 um
Die area                     1,077,754 um2          1,070,413 um2
Utilization at floorplan     51.7%                  51.99%
Placed slow WNS, ideal clocks +0.591 ns (run 003)      -0.036 ns (TNS -0.309)
Placed cells (routed)        13,791                 14,544
Setup WNS slow (sign-off)    +0.958 ns              +0.699 ns
Setup TNS                    0                      0
Hold WNS fast (sign-off)     +0.044 ns              +0.061 ns
Global route, edges over     5                      2 (3 tracks, free
reduced capacity                                    tracks left)
Wire length                  711,100 um             791,847 um
Clock latency / skew         1.195 / 0.141 ns       1.265 / 0.208 ns
Power                        12.9 mW                13.2 mW
IR drop                      0.053%                 0.046%
DRC, LVS                     0, pass                0, pass
============================ ====================== ======================

The wire length grew 11%: north-south wires of the west part go round the
middle macro's east end. Setup lost 0.26 ns on the same account and keeps
+0.70 ns.
