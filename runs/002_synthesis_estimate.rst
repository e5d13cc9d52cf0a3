.. ===========================================================================
.. 002_synthesis_estimate.rst : derate and aim in the synthesis estimate
.. ===========================================================================

=========================================
Run 002: derate and aim in synthesis
=========================================

Synthesis reads the clocks and budgets of the SDC but not its 10% timing
derate, and its own estimate of the layout judged the failing paths of
run 001 as met. The synthesis script now gives the estimate the derate
(0.1) and an aim of 95% of the period, to leave room for scan, the clock
tree and the transition limits.

A trial that split the crossbar slice's four-term sum into two pairs
before the running sum reached +0.23 ns at the top, for 432 more flops.
With the estimate fixed, the slice as written reached +0.31 ns, so the
trial was dropped.

The following table gives the figures before and after.

============= ============= ============== ============= ==============
Level         Cells before  Slack before   Cells after   Slack after
============= ============= ============== ============= ==============
beacon_group  9,358         -0.219 ns      9,364         +0.733 ns
fayette_core  22,836        -0.739 ns      23,132        +0.309 ns
============= ============= ============== ============= ==============

Slack here is the synthesis report's, with ideal clocks and wire loads
from fan-out, before any repair.
