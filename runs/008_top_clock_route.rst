.. ===========================================================================
.. 008_top_clock_route.rst : top trunk, tree, routes and GDS
.. ===========================================================================

==========================================
Run 008: top clock trunk, tree and routes
==========================================

The top was placed again on the routed partition's abstract and slow
timing view, in place of the placement-stage abstract. The two abstracts
have the same outline and pins, and the routed one adds the pins' antenna
figures. Placement then gave +0.656 ns at the slow corner with ideal
clocks and 26,472 cells. The stages after it read all three of the
partition's timing views, and the GDS takes the partition's routed layout.

1 Trunk
=======

The first trunk hung the four partitions' clock pins on one spine driver.
Its edges reached 0.31 ns at the pins, so the spine was split into a north
and a south half. The global router then ran both spines on Metal2 and
Metal3 and gave a slew of 1.77 ns at the pin of ``u_group0``, because the
router keeps clock nets on Metal4 and Metal5 only where they reach no
clock pin of a register or block::

    clock_spine_south guides 61 Metal1 1 Metal2 12 Metal3 18 Metal4 20 Metal5 10

A feed buffer level with each partition pin now takes the partitions off
the spines, which then run on Metal4 and Metal5 alone. The trunk report of
the routed top then failed on 30 segments below Metal4, most of them pin
access jogs where trunk buffers stood side by side, or under the via
stacks of a TopMetal1 strap. Standing every trunk buffer in one column at
the east edge of the west strip, four rows apart on a net, left 6 failing
segments (section 3).

2 Tree and repair
=================

The tree builder, run from the clock with the trunk held, rooted a tree at
each tap and balanced it against the partitions' insertion delay from
their views. It built 593 buffers on ``clk_core`` in up to 8 levels, with
a worst clock pin slew of 0.154 ns and a fanout of at most 8. Setup and
hold were repaired at the slow and fast corners after the tree, with the
constraints read again, and once more on the global routes.

The first partial sign-off (timing, grid, routing and antennas) found
two faults that the flow had not seen:

* Five clock nets had no parasitics at sign-off, because each had the
  name of the buffer that drives it. The nets now take names of their
  own, and the stage stops if a clock net would take an instance's name.
* Six pins of one net had edges of up to 1.071 ns against 0.75 ns. Repair
  with 50% of each slew limit in hand, in place of the partition's 15%,
  left them at 1.80 ns. The net is ``test_mode`` on its way to the reset
  bypass muxes, which the case analysis of both modes holds constant, so
  repair never saw it. Repair now frees ``test_mode`` as well as
  ``scan_en``, and keeps the wider margin for the load of the diodes on
  the strips' long wires.

The following table gives the partial sign-off before and after these
changes.

=========================== ====================== ======================
Item                        Before                 After
=========================== ====================== ======================
parasitics                  5 nets unannotated     pass
electrical (slew, slow)     6 pins, worst 1.071 ns pass
slack (hold, fast)          -0.016 ns              +0.039 ns
setup slack                 -                      +0.692 ns
=========================== ====================== ======================

The hold miss was on ``scan_in[15]`` into ``u_group3``. The east tree's
root net had no parasitics, which moved the mean clock arrival that the
port budgets count from.

3 Routes
========

Before global routing an ``sg13g2_antennanp`` was placed beside each input
of each partition (340) and beside each top gate that a partition drives
(661). The global router left 4,090 gcell edges over the reduced capacity,
all with free tracks, nearly all in the west strip, where the write paths
to the partitions run north and south. To make room it dropped the double
width on the four feed nets, but the detailed router kept it. Detailed
routing ended with no violation and no antenna violation, so no antenna
round was needed.

The trunk report lists 16 nets: the top's 8 and the partition's 2 in each
instance. It failed on 6 segments::

    clk_core            Metal5  0.20  0.20  0.84  (1.73, 1323.00) -> (2.56, 1323.00)  FAIL single width
    clock_pin_u_group0  Metal5  0.20  0.20  0.91  (129.46, 334.74) -> (130.38, 334.74)  FAIL single width
    clock_spine_south   Metal3  0.40  0.40  1.86  (107.76, 992.04) -> (109.62, 992.04)  FAIL below Metal4

Five were the router's taper to the default width where it enters a pin on
Metal5, which left 0.36 to 0.42 um of single width outside the pin. The
detailed routing stage now gives these runs the trunk's width, and the
router's checker then found no violation on the whole design. The sixth
was a Metal3 jog where the south spine ran beside the input of a feed
buffer. With the feed buffers mirrored, so that their inputs lie under
the spine drivers' outputs, one segment fails::

    clock_spine_north   Metal3  0.40  0.40  0.44  (96.76, 2311.68) -> (97.20, 2311.68)  FAIL below Metal4
    FAIL trunk: 16 nets, 1 failing segments

It is an offset between the stacked vias into the feed buffer of
``u_group3``, 0.08 um longer than the layer's minimum area needs at the
trunk's width. It stands in ``signoff/pending``. Landings of via stacks
below Metal4 that stay within the layer's minimum area are listed as such.

The following table gives the trunk report and the flow's figures before
and after the last two changes, on extracted wires.

============================== ================ ================
Figure                         Before           After
============================== ================ ================
Failing trunk segments         6                1
Setup WNS, slow                +1.101 ns        +1.576 ns
Hold WNS, fast                 +0.044 ns        +0.053 ns
Placed cells                   29,750           29,640
Router violations              0                0
============================== ================ ================
