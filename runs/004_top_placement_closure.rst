.. ===========================================================================
.. 004_top_placement_closure.rst : top placement closed at the slow corner
.. ===========================================================================

==========================================
Run 004: top placement closure
==========================================

Run 003 left the top at -12.9 ns after placement. Repeated with the span-6
partition abstract (1,728 x 623.70 um), the committed flow gave -7.811 ns,
TNS -1,488 ns and 691 pins over the transition or capacitance limit, with
legalization moving cells by up to 890 um.

The paths showed two causes. First, one select token per slice chose the
I or Q half of every partial-sum field for all four channels, so one
register fanned out across the whole slice. Second, nothing held a slice
beside its partition: the netlist was flat, the crossbar took 76% of the
top's area and spilled into the west strip, and wires that cross the
partition column (about 1.8 mm) had no place for repeaters.

The fixes, each checked at placement before the next:

* Each slice loads four local select registers, one for each satellite.
  The Q mark is always the I mark one cycle later, so outputs and latency
  are unchanged (420,013 cycles compared with the previous RTL, and the
  bench's workload run).
* The top's synthesis keeps the hierarchy of the crossbar units, so their
  cells carry the instance's name.
* Each strip is sized from its own cells at 45%, giving an 89.92 um west
  strip and a 283.36 um east strip. The host-side units are fenced in the
  west strip, and each slice beside its partition, during global
  placement. With the fences still held at legalization the port buffers
  were pushed into the west strip (-4.975 ns), so they are released after
  global placement.
* The partition halo in the channels is 10 um, which leaves three rows of
  repeaters in each channel. 164 repeaters stand there, 147 of them
  between ``u_group0`` and ``u_group1``, where the crosspoint bus crosses.

The following table gives the figures before and after.

=========================== ================= =================
Figure at placement         Before            After
=========================== ================= =================
Worst setup slack           -7.811 ns         +0.664 ns
TNS                         -1,488 ns         0
Pins over slew or cap limit 691               0
Placed cells                31,381            26,414
Die                         2,121 x 2,646 um  2,181.60 x 2,646.00 um
=========================== ================= =================

The worst path is now inside slice 3, from ``q_select[1]`` to
``local_sum[114]``, all logic and no long wire. A global route of this
placement without repair read -0.04 ns, with 309 gcell edges over the
reduced capacity, all with free tracks, and a hot spot in the west strip
at y = 1,300 to 1,500 um. Clock tree, hold and routing of the top were not
run.
