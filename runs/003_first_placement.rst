.. ===========================================================================
.. 003_first_placement.rst : first placement and the choice of span
.. ===========================================================================

=================================================
Run 003: first placement and INTERP_SPAN
=================================================

Both levels were placed on their floorplans with scan flops swapped and
chains stitched, at the slow corner with the 10% derate, setup
uncertainty and ideal clocks.

The partition's core is 1,720.32 x 608.58 um at 51.8% utilization of the
synthesized area. It is 2.83:1, not the plan's 2.08:1, because its logic
is half the estimate and the width is held by the south macro row. It
placed with +0.616 ns of slack and no transition violation.

The top placed with -12.919 ns of slack (TNS -2,340 ns) and 433 drivers
over the 0.75 ns transition limit. The worst path started at
``u_crossbar.valid_delay[1]``, the token that selects the I or Q half of
slice 0's partial sums for all four channels, and ended at slice 0's local
sum. Slice 0's cells were spread along the 2.6 mm east strip, and one
``sg13g2_a22oi_1`` drove about 2 mm of wire with a 5.3 ns transition::

    0.4120  5.284  4.867  9.603 ^ _36317_/Y (sg13g2_a22oi_1)
                                -12.919   slack (VIOLATED)

Run 004 records the fix.

The partition was then synthesized and placed at each accepted span. The
following table gives the placed cells and slack.

============= ============= ============== ===============
INTERP_SPAN   Synth cells   Placed cells   Placed slack
============= ============= ============== ===============
3             9,194         11,846         +0.136 ns
4             9,364         11,927         +0.616 ns
5             9,618         12,210         +0.609 ns
6             9,792         12,335         +0.591 ns
============= ============= ============== ===============

Four partitions and a top of about 31,000 placed cells come to 80,600
cells at span 6, the nearest to the 85,000 of the requirements, so
``INTERP_SPAN`` is 6.
