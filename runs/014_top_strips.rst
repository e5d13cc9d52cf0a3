.. ===========================================================================
.. 014_top_strips.rst : top around the 2:1 partitions, strips widened
.. ===========================================================================

=====================================================================
Run 014: the top around the 2:1 partitions
=====================================================================

1 Cause
=======

The partitions of run 013 are 1,459.68 x 733.32 um, so the column of four
is 3,037.86 um tall with 34.86 um channels, and the strips beside it run
3 mm. The first layout of the top (run 010) had left 4,090 gcell edges over
the global router's adjusted capacity in its west strip, where the four
write paths of 76 wires run north and south from the host ingress. The
strips are now sized from their own cells at 52% and then widened until
global routing leaves the fewest such edges that the die-area goal of
5.9 mm2 allows.

2 Attempts
==========

Each row of the following table is one run of the top from the floorplan
to global routing, with the partition of run 013. Edges count the gcell
edges over the adjusted capacity after the first global route and after
the repair on global routes (the figure before detailed routing). Every
such edge still had free tracks, and no run ended with overflow in the
router's own count.

===== =========== ========== ========== ============ ============ ===========================
Try   West strip  East strip Margin     Die (mm2)    Edges over   Seen
      (um)        (um)       (um)                    capacity
===== =========== ========== ========== ============ ============ ===========================
1     76.96       242.56     20         5.736        3,374 /      vertical demand up to 1.35
      (45%)       (45%)                              3,360        times the tracks beside the
                                                                  host ingress, y 1,200 to
                                                                  2,400 um
2     125.44      209.92     20         5.784        158 / 160    west strip between y 400
      (52%)       (52%)                                           and 1,600 um
3     145.60      216.16     20         5.866        32 / 23      one track over, in both
                                                                  strips
4     145.60      216.16     20         5.866        - / 38       placement density 0.50 in
                                                                  place of 0.60: worse, not
                                                                  kept
5     150.40      226.24     10         5.807        3 / 96       hold buffers of the repair
                                                                  on global routes
6     160.48      236.32     10         5.868        45 / 37      with the data inputs' hold
                                                                  margin: 46 / 45
7     160.48      236.32     10         5.868        722 / 227    same, after the per-corner
                                                                  extraction changed the
                                                                  partition's views
8     150.40      216.16     20         5.881        724 / 166    west strip 5 um wider than
                                                                  try 9
9     145.60      216.16     20         5.866        11 / 12      kept
===== =========== ========== ========== ============ ============ ===========================

From one placement to the next the count moved between tens and hundreds
at the same widths (tries 6 and 7, 8 and 9), so the widths were not swept
further. A 20 um core margin takes the fan-in of the 145 pins on the west
edge. The east strip also holds the hold buffers of the running sums: the
slices' registers are clocked about 0.3 ns after the partitions' output
registers at the fast corner, and repair puts a delay cell on most of the
660 ``psum_data`` paths.

3 Result
========

The kept floorplan (try 9) is 1,901.76 x 3,084.48 um (5.866 mm2), with a
145.60 um west strip, a 216.16 um east strip and 34.86 um channels. The
west strip holds 104,930 um2 of cells with scan (host ingress, APB
registers, epoch timing) and the east strip 330,718 um2 (crossbar), 39.6%
of the strips' area at the floorplan. In the east strip each crossbar slice
and the output stage have a fence beside the partition that they serve,
which the following table lists from the floorplan stage's report.

============================ ========== ========== ============ ======
Fence                        y0 (um)    y1 (um)    Cells (um2)  Fill
============================ ========== ========== ============ ======
Slice 0                      22.68      721.98     76,088.7     50.3%
Slice 1                      721.98     1,466.64   81,054.7     50.4%
Slice 2                      1,466.64   2,207.52   80,622.9     50.3%
Slice 3                      2,207.52   2,925.72   77,963.0     50.2%
Output stage                 2,925.72   3,061.80   14,988.8     51.0%
============================ ========== ========== ============ ======

The following table compares the layout with the first top (run 010).

============================= ====================== ======================
Figure                        Run 010                Run 014
============================= ====================== ======================
Die                           2,181.60 x 2,646.00 um 1,901.76 x 3,084.48 um
Die area                      5.77 mm2               5.866 mm2
West / east strip             89.92 / 283.36 um      145.60 / 216.16 um
Edges over adjusted capacity  4,090                  12
before detailed routing
Setup WNS slow (flow)         +1.646 ns              +1.370 ns
Hold WNS fast (flow)          +0.047 ns              +0.033 ns
Router violations             0                      0
============================= ====================== ======================

Global routing leaves 12 gcell edges one track over the adjusted capacity,
each with free tracks. The widths that the die-area goal leaves (5.866 of
5.9 mm2) do not take them to zero, so the plan's zero stays open for the
top, and the README lists it among the open items.

4 Not signed off
================

The trunk report failed on this layout with three runs below Metal4, where
the root net and the south spine passed through buffer inputs (run 015).
A whole sign-off run of this layout was started and did not complete, so
its sign-off figures are not recorded. Run 015 took the same floorplan
through the new trunk and both levels' sign-off.
