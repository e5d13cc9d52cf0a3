.. ===========================================================================
.. integration.rst : the core as a hard block of the chip
.. ===========================================================================

=====================================
Fayette-BSG integration
=====================================

1 Design
========

The chip takes the core as one hard block, ``fayette_core``. It holds the
top level (host stream ingress, APB register file, epoch timing and
summing crossbar) and four instances of the hardened partition
``beacon_group``, ``u_group0`` to ``u_group3`` from south to north
(Fayette-BSG floorplan, section 7). The block is placed with the
host-interface block to the west and the DAC interface block to the east.
``make handoff`` writes its views: the GDS with the partitions' layouts
merged, the abstract (LEF), Liberty views of the slow, typical and fast
corners, the netlist, the parasitics (SPEF) and the constraints of the
three modes.

Figures measured on a layout stand in tables with a Run column, which
names the run record of each row (Fayette-BSG runs). These tables change
with each new layout. All other figures follow from the constraints, the
RTL and the specification, and do not depend on the layout. The present
layouts are those of run 017 (release 1.1), which run 018 rebuilt from a
clean checkout of the release commit with the same routed DEFs and the
same figures. Its partition equals that of
run 015 up to the fill stage, and its top keeps the outline, pins and
floorplan of run 014 with TopMetal2 straps at a pitch of 109.74 um and the
repair that the new partition views gave. Rows that name run 017 or run
018 were measured on these layouts. A figure that was set by the floorplan
of run 013 or 014 and did not change names that run. Release 1.2 changes
these layouts by a logic ECO (section 10, run 019, rebuilt from a clean
checkout in run 020). The tables of sections 2 to 9 describe release
1.1's layouts, and the ECO moved no pin, clock pin or cell of them.

2 Outline and pins
==================

2.1 Outline
-----------

The four partitions stand in one column between a west strip and an east
strip of the top's cells, each strip 20 um clear of the column. The
column sets the height and the strips set the width. The block's origin is
its lower-left corner, and it is placed unrotated (R0), with the west edge
facing the host-interface block. The following table gives the outline of
the present layout.

============================== ========================================= ==========
Measured figure                Value                                     Run
============================== ========================================= ==========
Block outline                  1,901.76 x 3,084.48 um (5.866 mm2)        run 014
Core                           1,861.44 x 3,039.12 um                    run 014
Margin, core to outline        20.16 um west and east, 22.68 um south    run 014
                               and north
West strip, east strip         145.60 um, 216.16 um                      run 014
Channel between partitions     34.86 um                                  run 014
Partition origins, R0          x = 185.76 um, y = 22.68, 790.86,         run 014
                               1,559.04 and 2,327.22 um (u_group0 to
                               u_group3)
Partition outline              1,459.68 x 733.32 um                      run 013
Partition core                 1,452.00 x 725.76 um                      run 013
============================== ========================================= ==========

2.2 Pin sides and layers
------------------------

Inputs enter on the west edge and outputs leave on the east edge. The
exceptions are ``host_ready`` and the APB outputs, which the specification
places on the west edge with the rest of their interfaces. The north and
south edges carry no pins. The following table gives the sides and
layers of the signal pins.

====== ======================================================= ======= =====
Edge   Ports                                                   Layer   Pins
====== ======================================================= ======= =====
West   clk_core                                                Metal5  1
West   rst_core_n, epoch_strobe, clk_host, rst_host_n,         Metal3  145
       host_valid, host_data[31:0], host_ready, clk_apb,
       rst_apb_n, apb_psel, apb_penable, apb_pwrite,
       apb_paddr[11:0], apb_pwdata[31:0], apb_prdata[31:0],
       apb_pready, apb_pslverr, scan_en, test_mode,
       scan_in[21:0]
East   dacN_i[15:0], dacN_q[15:0], dacN_frame (N = 0 to 3),    Metal3  154
       scan_out[21:0]
====== ======================================================= ======= =====

The ``clk_core`` pin is 2.00 x 0.40 um, so that a trunk of double width
can land on it (section 4.2). The supply pins are TopMetal2 straps
across the whole core (section 3).

2.3 Pin map
-----------

The pin placer orders the Metal3 pins along their edge for wire length,
so an interface spans a range of its edge and can share it with another.
The following table gives the range of pin centres of each interface,
measured along the edge from the lower-left corner. Metal3 pins are
0.72 x 0.20 um on the 0.42 um track grid and touch the edge (x = 0 to
0.72 um on the west, 1,901.04 to 1,901.76 um on the east). The abstract
holds the coordinates of each pin.

=============== =========================================== ==== ===== ====================== ========
Interface       Ports                                       Edge Pins  y (um)                 Run
=============== =========================================== ==== ===== ====================== ========
Core clock      clk_core                                    West 1     1,542.24               run 018
Core reset      rst_core_n                                  West 1     1,801.38               run 018
Epoch           epoch_strobe                                West 1     1,772.82               run 018
Host clock      clk_host, rst_host_n                        West 2     1,682.10, 1,729.98     run 018
Host stream     host_valid, host_data[31:0], host_ready     West 34    1,155.42 to 1,698.06   run 018
APB clock       clk_apb, rst_apb_n                          West 2     1,843.38, 1,828.26     run 018
APB inputs      apb_psel, apb_pwrite, apb_paddr[11:2]       West 12    1,785.42 to 1,840.02   run 018
APB write data  apb_pwdata[15:0]                            West 16    1,100.82 to 1,134.42   run 018
APB outputs     apb_prdata[31:0], apb_pready, apb_pslverr   West 34    1,840.86 to 1,970.22   run 018
APB, unread     apb_paddr[1:0], apb_penable,                West 8     3,076.50 to 3,082.38   run 018
                apb_pwdata[20:16]
APB, unread     apb_pwdata[31:21]                           West 11    7.14 to 15.54          run 018
Test controls   scan_en, test_mode                          West 2     1,638.42, 1,746.78     run 018
Scan inputs     scan_in[15:0], beside their partitions      West 16    562.38 to 2,869.02     run 018
Scan inputs     scan_in[21:16]                              West 6     2.10 to 6.30           run 018
Channels        dac0 to dac3, all 132 pins interleaved      East 132   2,930.34 to 3,054.66   run 018
Scan outputs    scan_out[15:0], beside their partitions     East 16    168.42 to 2,791.74     run 018
Scan outputs    scan_out[21:16]                             East 6     22.26 to 26.46         run 018
=============== =========================================== ==== ===== ====================== ========

3 Supply
========

3.1 Supply pins
---------------

The block has one supply, ``VDD`` and ``VSS``, at 1.2 V nominal. The
memories' array supply is joined to ``VDD`` inside the partitions. The
supply pins are the TopMetal2 straps of the top's grid, which the
following table gives with the layers below them.

========== ========== ======== ========= ==============================================
Layer      Direction  Width    Pitch     Extent
========== ========== ======== ========= ==============================================
Metal1     horizontal 0.44 um  3.78 um   rails on the rows of the strips and channels
TopMetal1  vertical   4.0 um   75.6 um   straps in the strips and channels
TopMetal2  horizontal 6.0 um   109.74 um straps across the whole core, the supply pins
========== ========== ======== ========= ==============================================

``VSS`` and ``VDD`` straps alternate at half the pitch (54.87 um). The
first TopMetal2 strap is ``VSS``, with its centre 18.9 um above the south
edge of the core. The partitions stand seven pitches apart, so the straps
cross every partition at the same places, where the partition's own
TopMetal2 fill leaves them room. None of those places lies in a channel
between the partitions, so each channel has a ``VSS`` and a ``VDD`` strap
of its own about its middle line, 6 um apart (the kit's space beside a
TopMetal2 line wider than 5 um over a run of more than 50 um is 5 um). Each partition has its own grid, whose TopMetal1 straps
are its supply pins, and the top joins them to its TopMetal2 straps by
vias (Fayette-BSG floorplan, sections 4.1 and 12.3). The following table
gives the pin shapes of the present layout.

=============================== ================================================== ==========
Measured figure                 Value                                              Run
=============================== ================================================== ==========
VSS straps                      28, centres at y = 41.58 + 109.74 k um             run 017
                                (k = 0 to 27)
VDD straps                      28, centres at y = 96.45 + 109.74 k um             run 017
                                (k = 0 to 27)
Extent of the straps            x = 20.16 to 1,881.60 um                           run 017
Straps in the channels          VSS centres at y = 767.43, 1,535.61 and            run 032
                                2,303.79 um, VDD centres at y = 779.43, 1,547.61
                                and 2,315.79 um, 6 um wide, 6 um apart, x = 20.16
                                to 1,881.60 um
Partition supply pin shapes     19 VDD, 19 VSS on TopMetal1                        run 017
=============================== ================================================== ==========

3.2 Joining the chip grid
-------------------------

TopMetal2 is the top metal of the kit, and the abstract obstructs every
layer over the whole outline, so the chip grid cannot reach the straps
from above. It joins them on TopMetal2 at their ends, by continuing each
strap at its own y and width across the margin to the west and east
edges. Every strap must be joined, and each should be joined at both
ends; the channel straps too, whose pairs stand 6 um apart, so that the
chip's continuations keep the kit's 5 um beside lines wider than 5 um.

The drop analysis of the block holds each supply pin shape at the ideal
voltage over its whole length (section 3.3), so the drop along the
TopMetal2 straps belongs to the chip. A strap of length L has a
resistance of 0.0145 ohm per square (the kit's figure for TopMetal2) times
L / 6 um. The block's current I is shared among the ``VDD`` straps and
spread along them, so a strap fed at both ends drops I R / 8 at its
middle, and a strap fed at one end drops I R / 2. The following table
gives these estimates for the present layout, with the typical power of
section 3.5.

=============================== ================================================== ==========
Estimated figure                Value                                              Run
=============================== ================================================== ==========
Resistance of one strap         4.5 ohm (1,861.44 um)                              run 017
Current of one VDD strap        1.7 mA (48.6 mA over 28 straps)                    run 017
Drop, strap fed at both ends    1.0 mV (0.08%)                                     run 017
Drop, strap fed at one end      3.9 mV (0.33%)                                     run 017
=============================== ================================================== ==========

3.3 Static drop
---------------

The specification allows a static drop of 3% on each rail. The drops of
the two levels add, so the block keeps 2% (24 mV) for the partition and
1% (12 mV) for the top. Each level's sign-off analysis holds that level's
own supply pins at the ideal voltage and draws the power of the sustained
run at the typical corner. The total is the sum of the two levels
(Fayette-BSG floorplan, section 11). The drop of the chip's grid, pads and
package up to the block's pins lies outside these 3% and is budgeted by
the chip. The following table gives the drop of the present layouts.

====== ======================== ======================== ================ ================
Rail   Partition (at most 2%)   Top (at most 1%)         Sum (at most 3%) Run
====== ======================== ======================== ================ ================
VDD    0.035% (0.42 mV)         0.048% (0.58 mV)         0.083%           run 017
VSS    0.045% (0.54 mV)         0.052% (0.63 mV)         0.097%           run 017
====== ======================== ======================== ================ ================

At the worst power case (func at the fast corner, section 3.5, at 1.32 V)
the project's current-density check solves both grids again and gives
0.035% + 0.048% = 0.082% on ``VDD`` and 0.045% + 0.048% = 0.093% on
``VSS`` (run 017).

At the six service loads, with frames back to back and each partition
instance at its own activity, the worst drop is 0.774 + 0.631 = 1.405 mV
(0.117% of 1.2 V) on ``VDD`` and 0.886 + 0.634 = 1.520 mV (0.127%) on
``VSS``, and each level is also held to its own share in millivolts of the
1.2 V supply (section 13.5, run 028).

3.4 Current density
-------------------

The kit's DC current-density figures (technology LEF, and SG13G2 Process
Specification, section 2.15) hold for 11 years at 105 C. Black's equation
carries them to 15 years at 125 C with a current exponent of 2 and an
activation energy of 0.9 eV, which the kit does not give and which are
taken as the usual values for aluminium wiring. The figures shrink to
0.428 of their value. Every rail, strap, macro pin and via of both levels
is held to them at the worst power case (``make current-density``). Clock
nets, whose current reverses at each edge, are held by their rectified
average current to the same figures with an AC factor of 1 (no credit for
the reverse half), and by their RMS current to 5 K of self-heating, at
every corner. The following table gives the worst segment of each kind
(run 017).

================= ================================= =========== =========== ========
Segment           Place                             Current     Limit       Margin
================= ================================= =========== =========== ========
Metal1 rail       partition ``VSS``                 0.064 mA    0.188 mA    65.9%
Metal1 pin stub   top ``VDD``, 0.16 um              0.041 mA    0.069 mA    40.7%
Via1 to Via4      top ``VDD``, 10 cuts              0.055 mA    1.712 mA    96.8%
TopVia1           top ``VDD``, 4 cuts               0.055 mA    2.397 mA    97.7%
Metal4, Metal5    partition macro pins and straps   0.014 mA    2.405 mA    99.4%
TopMetal1         top ``VSS`` strap, 4 um           0.444 mA    25.68 mA    98.3%
TopVia2           top ``VSS``, 6 cuts               0.308 mA    25.68 mA    98.8%
Clock, average    partition leaf net, Metal5        0.031 mA    0.171 mA    68.3%
                  (fast corner)
Clock, RMS        same net                          0.965 mA    3.05 mA     68.3%
Top trunk         ``clock_spine_south``, fast       0.764 mA    -           76.0%
                  corner, RMS
================= ================================= =========== =========== ========

The TopMetal1 pins of the partition and the TopMetal2 straps of the top
are the levels' supply pins, held ideal as sign-off holds them, so the
current in them is the chip's to check. Metal1 pin stubs are judged at the
0.16 um minimum width, since the cells' own wiring is not read.

At the service loads the smallest margin is 29.2% at a partition cell stub
(0.049 mA), the macro supply pins keep 90.1% and every signal net at least
56.7% (section 13.5, run 028).

3.5 Power by mode
-----------------

Sign-off computes the power from the activity of the sustained workload
of the testbench (512 paths in frames of 260 cycles, 83.9 us of simulated
time), in the functional mode at the typical corner. The activity comes
from a simulation without cell delays, so glitch power is left out. The
top counts each partition with the power of the partition's sign-off run.
The memories' share rests on their typical Liberty view, so these figures
are estimates. The following table gives the power of each level.

============================== ============== ============== ================
Measured figure (func)         Top level      One partition  Run
============================== ============== ============== ================
Internal                       3.85 mW        10.65 mW       run 018
Switching                      1.77 mW        2.52 mW        run 018
Leakage                        0.007 mW       0.004 mW       run 018
Clock network                  2.16 mW        2.18 mW        run 018
Registers                      2.70 mW        6.55 mW        run 018
Logic                          0.77 mW        1.54 mW        run 018
Memories                       none           2.90 mW        run 018
Total                          5.63 mW        13.17 mW       run 018
============================== ============== ============== ================

The project's own power run (``make power-corners``) takes the routed
netlists with the extraction of each corner, both levels flat with each
partition instance annotated from the partition's parasitics. The activity
in ``func`` is the sustained workload's (sign-off's activity tables, each
partition instance with that of ``u_group0``). In ``shift`` it comes from
a simulation of the routed netlists with ``scan_en`` and ``test_mode`` at
1, every clock at 40 ns and random bits in every chain, counted over 1,000
cycles once every chain is full. In ``capture`` each pin keeps the
workload's toggles per cycle at the 40 ns test clocks. Power is the layout
tool's ``report_power``. The static timer, which sign-off uses, counts the
scan flops' and clock gates' clock-pin power about 18% higher and gives
sign-off's figure within 0.1%. The following table gives the total power
of the block (top with four partitions) and of one partition (run 017).

======= ======== ================= ================= ===================
Mode    Corner   Block             One partition     Energy per cycle
                                                     (block)
======= ======== ================= ================= ===================
func    slow     40.39 mW          9.12 mW           303 pJ
func    typical  49.41 mW          11.19 mW          371 pJ
func    fast     61.65 mW          14.00 mW          463 pJ
shift   slow     42.21 mW          7.49 mW           1,688 pJ
shift   typical  51.94 mW          9.26 mW           2,078 pJ
shift   fast     65.14 mW          11.76 mW          2,606 pJ
capture slow     7.78 mW           1.73 mW           311 pJ
capture typical  9.42 mW           2.10 mW           377 pJ
capture fast     11.77 mW          2.64 mW           471 pJ
======= ======== ================= ================= ===================

In the static timer's convention the worst case is ``func`` at the fast
corner at both levels (72.75 mW for the block, 16.48 mW for a partition,
at 1.32 V), which the current-density and drop checks take. In ``shift``
the memories' enables follow the scan data in release 1.1, so the
memories draw about a fifth of the block's shift power. Release 1.2 holds
them idle (section 10). Glitch power is left out, and the
memories' share rests on their Liberty views, so these are estimates.

These figures rest on the sustained workload, in which frames run in 29%
of the cycles, and on the timer's model of the macros, which prices them
below their Liberty energy (section 13.3). At the service load, frames
back to back with the macros priced per access, the block draws 192.3 mW
in func at the typical corner and 243.8 mW at the fast corner (section
13.4, run 028).

4 Clocks
========

4.1 Clocks and modes
--------------------

The block has three clock inputs, which are mutually asynchronous, and
drives no clock out. Each interface is synchronous to one of them, so the
neighbour on that interface clocks its side with the same clock. The
following table gives the clocks (Fayette-BSG timing constraints, section
1).

========= ============ ============ ============ ============ ==============================
Clock     Func         Shift        Setup        Hold         Interfaces
                                    uncertainty  uncertainty
========= ============ ============ ============ ============ ==============================
clk_core  133.12 MHz   25 MHz       0.2254 ns    0.05 ns      epoch_strobe, output channels,
          (7.512 ns)   (40 ns)                                scan chains 0 to 19
clk_host  100 MHz      25 MHz       0.30 ns      0.05 ns      host stream, scan chain 20
          (10.0 ns)    (40 ns)
clk_apb   50 MHz       25 MHz       0.60 ns      0.05 ns      APB, scan chain 21
          (20.0 ns)    (40 ns)
========= ============ ============ ============ ============ ==============================

The two test modes, ``shift`` and ``capture``, run every clock at the
25 MHz of the shift column, with a setup uncertainty of 1.20 ns. The mode
is set by two ports, as the following table shows.

============ ====== ======= ======= =============================================
Port         func   shift   capture Effect
============ ====== ======= ======= =============================================
scan_en      0      1       0       scan flops shift, and the clock gates are
                                    held open
test_mode    0      1       1       the reset synchronizers pass their reset
                                    ports through
============ ====== ======= ======= =============================================

4.2 Clock pins and root
-----------------------

The ``clk_core`` pin is the root of the core clock inside the block. It
stands on Metal5 at the middle of the west edge, level with the middle
channel. From the pin a trunk of double width and spacing (0.40 um on
Metal4 and Metal5) runs east on Metal5 to four ``sg13g2_buf_16`` root
buffers in the west strip: the tap of the west strip, a south and a north
spine driver four rows below and above the pin, and the branch driver in
the column of trunk buffers at the east edge of the strip. Each spine runs
on Metal4 to a feed buffer level with the clock pin of each of its two
partitions, and each feed drives its partition's pin on Metal5 across the
20 um gap. The branch runs east through the middle channel on Metal5 to
the tap of the east strip (Fayette-BSG floorplan, section 12.1). The trunk
nets were routed before every other net. The specification's trunk rule
(Metal4 and Metal5 at double width, from the root to each partition's
clock pin) holds inside the block from its pin, and the chip's part of the
core clock, from the chip's root to this pin, must keep the same rule.
``clk_host`` and ``clk_apb`` are plain Metal3 pins, each with a tree of
its own and no trunk. The following table gives the positions in the
present layout. The arrival at the partition pins was taken at the clock
tree stage, at the slow corner with the late derate and with wires
estimated from the placement. The transition there comes from the top's
sign-off.

=============================== ================================================== ==========
Measured figure                 Value                                              Run
=============================== ================================================== ==========
clk_core pin centre             x = 1.00 um, y = 1,542.24 um                       run 018
Root buffers, lower-left        west tap (58.56, 1,527.12) um, spine drivers       run 018
                                (98.88, 1,527.12) and (98.88, 1,557.36) um,
                                branch driver (146.88, 1,542.24) um
Feed buffers, lower-left        x = 98.88 um (u_group0, u_group3) and 146.88 um    run 018
                                (u_group1, u_group2), y = 385.56, 1,152.90,
                                1,924.02 and 2,691.36 um
East tap, lower-left            (1,658.88, 1,542.24) um                            run 018
Partition clock pins            x = 186.76 um, y = 387.66, 1,155.84, 1,924.02      run 018
                                and 2,692.20 um (u_group0 to u_group3)
Arrival at the partition pins   0.583 to 0.637 ns                                  run 018
Partition pin transition        0.077 ns at most, slow corner                      run 018
Trunk report                    12 nets of the top and the four partitions, 0      run 018
                                failing segments
clk_host, clk_apb pins          y = 1,682.10 um and 1,843.38 um                    run 018
=============================== ================================================== ==========

4.3 Insertion delay and skew
----------------------------

Sign-off measures each level alone, and the flat check measures the core
clock over the registers and memory clock pins of both levels. An
arrival is the mean of the early and late arrival, which removes the
symmetric 10% derate, and counts from the clock pin driven by
``sg13g2_buf_4``. The specification holds the core clock to an insertion
delay of 5.1 ns and a skew of 0.7 ns. The following table gives the
figures of the present layouts. A dash marks a figure that was not
measured.

=================================================== ========= ========= ========= ==========
Measured figure                                     Slow      Typical   Fast      Run
=================================================== ========= ========= ========= ==========
clk_core, insertion delay over both levels (flat)   1.828 ns  -         -         run 018
clk_core, skew over both levels (flat)              0.369 ns  -         -         run 018
clk_core, sinks of the flat check                   10,770    -         -         run 018
clk_core, mean arrival at the top's registers       1.687 ns  1.095 ns  0.744 ns  run 018
clk_core, skew of the top's registers               0.368 ns  0.227 ns  0.174 ns  run 018
clk_core, port registers off the reference          0.227 ns  0.167 ns  0.129 ns  run 018
clk_core, mean arrival in a partition from its pin  1.261 ns  0.794 ns  0.524 ns  run 018
clk_core, skew in a partition                       0.196 ns  -         -         run 018
clk_host, mean arrival                              1.161 ns  0.746 ns  0.509 ns  run 018
clk_host, port registers off the reference          0.057 ns  0.037 ns  0.020 ns  run 018
clk_apb, mean arrival                               1.063 ns  0.695 ns  0.479 ns  run 018
clk_apb, port registers off the reference           0.038 ns  0.023 ns  0.014 ns  run 018
Worst clock pin transition (at most 150 ps)         -         102.8 ps  -         run 018
=================================================== ========= ========= ========= ==========

4.4 Latency in the Liberty views
--------------------------------

Each Liberty view is a timing model of the routed block at one corner,
written in a session of that corner alone. The views assume the
following of the clocks:

* Clocks are propagated through the built tree, so each arc from or to a
  port counts from the edge at the clock pin and holds the block's own
  insertion delay. The chip must not add a latency for the block's tree.
* Each clock pin carries ``min_clock_tree_path`` and
  ``max_clock_tree_path`` arcs, which give the delay from the pin to the
  block's registers against the transition at the pin. The chip's tree
  balances the block's clock pins with them, as the top balances the
  partitions with the partitions' views.
* One view of each corner serves every mode. It is written from the
  functional constraints with ``scan_en`` and ``test_mode`` free and
  without the port exceptions of any mode, so each arc keeps the worst of
  the functional, scan and reset-bypass paths. ``scan_en`` and
  ``test_mode`` have no arcs, since every mode holds them constant.
* The setup arcs of the top's reset ports, which ``func`` bounds without
  clock latency, are taken from a model with ideal clocks. In the test
  modes they are pessimistic by the block's clock tree.
* The views are written without the port driver, so the chip's driver and
  wire are added by the chip's timer.
* The handed-off views and SPEF come from sign-off's extraction. The
  top's own views read both levels flat.
* Path exceptions that name a ``-to`` or ``-through`` point are left out
  of the model, so the model can be tighter than the block's sign-off timing.

The port budgets count from the clock at a reference register of the
block (section 6.2). They hold at the chip only if the chip clocks its
registers on each interface at that register's arrival, which the tree
paths let the chip's tree match. The following table gives the tree paths
of the rising edge at an input transition of 0.0966 ns. They grow by about
0.09 ns at the slow corner for 0.33 ns at the pin.

============================== ============= ============= ============= ==========
Measured figure (min / max)    Slow          Typical       Fast          Run
============================== ============= ============= ============= ==========
Block, clk_core                1.317 / 1.711 0.851 / 1.112 0.575 / 0.793 run 018
Block, clk_host                1.089 / 1.211 0.712 / 0.802 0.496 / 0.558 run 018
Block, clk_apb                 1.023 / 1.117 0.679 / 0.737 0.475 / 0.520 run 018
Partition, clk_core            1.019 / 1.257 0.661 / 0.846 0.453 / 0.598 run 018
============================== ============= ============= ============= ==========

``make handoff`` times each level twice in every mode (func, shift,
capture) at every corner with the hand-off constraints: once through the
hand-off views and once flat, with the routed netlists and sign-off's
parasitics of both levels. The partition is judged at its four instances
in the top, and the top at its own ports in a wrapper with the same port
budgets. For every boundary pin the worst path through it is compared for
setup, hold, recovery and removal (Accuracy of the timing views, in the
hand-off files). The step fails if a view is more than 10 ps optimistic
on any pin or reads a failing path as passing. The following table gives
the worst error over all modes and corners, the views' slack less the flat
slack, so a positive error is optimism (run 017).

============ ======== ============== ===============
Level        Check    Worst optimism Worst pessimism
============ ======== ============== ===============
beacon_group setup    +0.007 ns      -0.010 ns
beacon_group hold     +0.007 ns      -0.010 ns
beacon_group recovery +0.007 ns      +0.002 ns
beacon_group removal  -0.003 ns      -0.009 ns
fayette_core setup    +0.008 ns      -4.552 ns
fayette_core hold     +0.008 ns      -0.012 ns
fayette_core recovery -0.417 ns      -1.740 ns
fayette_core removal  -0.002 ns      -0.012 ns
============ ======== ============== ===============

The large pessimism of the top's setup and recovery lies on its reset
ports, whose setup arcs come from the ideal-clock model. The chip's
margins can take the optimism column as the views' error. Run on the
views of release 1.0 with that release's shift constraints, the same step
fails on the recovery paths from ``rst_core_n`` into the partitions
(+0.933 ns at the slow corner), whose cause was the bound on the reset
ports without clock latency against the views' clock-tree credit.

Sign-off of the top reads the flow's partition views, written from the
flow's extraction, which gives the trunk's double-width wires their width
and the fill its capacitance. Against flat timing on sign-off's extraction
they are up to 24 ps (setup) and 32 ps (hold) optimistic at the boundary
at the slow corner. The project's flat check on sign-off's extraction
covers those paths (section 6.3).

5 Resets
========

Each domain has an active-low reset port. A reset is asserted
asynchronously and released through a two-stage synchronizer in its own
domain, and it reaches the other domains through synchronizers
(Fayette-BSG interface, sections 2.1 and 2.2). The partitions take the
synchronized core reset from the top, so the chip sees only these three
ports. The following table gives each reset.

============ ========= ========= ===================================================
Reset        Domain    Minimum   Seen at the ports
============ ========= ========= ===================================================
rst_core_n   clk_core  200 ns    ``host_ready`` falls within three clk_host cycles.
                                 An APB access completes with ``apb_pslverr`` and
                                 writes nothing, after the wait states of the
                                 Fayette-BSG interface, section 2.1.
                                 ``dacN_*`` are 0. After the reset the memories of
                                 the partitions are undefined, and the partitions
                                 stay idle until an epoch that carries a bank swap.
rst_host_n   clk_host  200 ns    ``host_ready`` falls at once. The core keeps running.
rst_apb_n    clk_apb   200 ns    The APB slave is reset. A write in flight is done
                                 completely or not at all.
============ ========= ========= ===================================================

The resets may be applied alone, together, or in any order and overlap,
so the chip needs no reset sequence. Each minimum length counts two
synchronizer stages in the slowest domain that the reset reaches
(``clk_apb``, 40 ns), the release of the shared logic and the return of
the APB handshake, with margin. The lengths therefore hold only while all
three clocks run at their functional rates. After power-up each reset is
asserted once for its minimum length, with the clocks running, before its
port is used. ``host_ready`` stays 0 for at least two clk_host edges after
``rst_host_n`` or ``rst_core_n`` ends, and ``apb_pready`` for at least two
clk_apb edges after ``rst_apb_n`` ends. An APB access in progress when
``rst_core_n`` rises completes either with ``apb_pslverr``, writing
nothing, or normally. An ``epoch_strobe`` that is 1 at any of the first
three clk_core edges after ``rst_core_n`` rises is not an epoch.

In ``func`` the reset ports carry no input delay. Each is bounded to
7.512 ns from the port, ignoring clock latency, and has no hold check
(Fayette-BSG timing constraints, section 5), so the chip can drive a reset
from any clock or from none. In ``shift`` and ``capture``, ``test_mode``
passes the reset ports straight to the registers, the partitions'
included. The tester must then drive each port on the test clock of its
domain within the 12.0 ns budget of every test-mode input, with a minimum
delay of 0 from the clock's mean arrival. Recovery and removal are timed
on that basis: removal from the ports leaves +0.047 ns at the fast corner
(``rst_apb_n``, flat timing, run 017).

6 Port budgets
==============

6.1 Budgets
-----------

The budgets are the specification's limits (Fayette-BSG interface,
section 3.1, and Fayette-BSG timing constraints, section 3). A maximum
input delay is the latest time after the clock edge at which an input may
reach its pin. A maximum output delay is the time that the path beyond the
pin may take, setup of the capturing register included. The minimum delay
is 0 at every port in both modes. The following table gives the maximum
delays.

=========================================== ========= ====== ========== ==========
Ports                                       Clock     Dir    func       shift
=========================================== ========= ====== ========== ==========
epoch_strobe                                clk_core  in     3.0 ns     12.0 ns
dacN_i, dacN_q, dacN_frame                  clk_core  out    3.4 ns     12.0 ns
host_valid, host_data                       clk_host  in     4.5 ns     12.0 ns
host_ready                                  clk_host  out    4.5 ns     12.0 ns
apb_psel, apb_penable, apb_pwrite,          clk_apb   in     8.0 ns     12.0 ns
apb_paddr, apb_pwdata
apb_prdata, apb_pready, apb_pslverr         clk_apb   out    8.0 ns     12.0 ns
scan_en, test_mode                          clk_core  in     3.0 ns     12.0 ns
scan_in[19:0], scan_out[19:0]               clk_core  in/out 3.0 ns     12.0 ns
scan_in[20], scan_out[20]                   clk_host  in/out 3.0 ns     12.0 ns
scan_in[21], scan_out[21]                   clk_apb   in/out 3.0 ns     12.0 ns
rst_core_n, rst_host_n, rst_apb_n           none      in     section 5  section 5
=========================================== ========= ====== ========== ==========

The APB outputs take the input budget, since the requirements give none.
``apb_paddr[1:0]``, ``apb_penable`` and ``apb_pwdata[31:16]`` drive no
gate in the block, because each register holds at most 16 written bits
at a word address and an access starts on ``apb_psel`` alone. Any level
on them is accepted.

6.2 Driver, load and reference
------------------------------

The budgets assume the port environment in the following table
(Fayette-BSG timing constraints, section 2).

=========================== ================================================
Item                        Assumed
=========================== ================================================
Driver                      ``sg13g2_buf_4`` on each input, clocks included
Load                        50 fF on each output
Transition, data            at most 0.75 ns
Transition, clock           at most 0.40 ns
Fanout                      at most 8
=========================== ================================================

Each port meets a buffer before any logic. A stronger driver or a smaller
load only adds margin. A weaker driver, a long wire before an input or a
load above 50 fF must be timed again with the chip's parasitics.

Each budget counts from the clock edge at a reference register of the
block, the register of that clock whose arrival lies nearest the mean
arrival of the clock's registers at every corner. The block's port
registers lie within the port skew of section 4.3 of it. The project's
constraints take the reference from the sign-off procedure
``at_mean_arrival``, so they can be read only where that procedure is
installed. The hand-off constraints of each mode are written from the
routed block and name the register that the flow chose, so any timer can
read them. They hold the clocks, the budgets, the port environment, the
exceptions and the 10% derate of sign-off. The following table gives the
reference registers of the present layout.

======== ============================================================ =======
Clock    Reference register (clock pin ``CLK``)                       Run
======== ============================================================ =======
clk_core ``u_crossbar.g_slice[2].u_slice.setting_in_use[16]$_DFF_P_`` run 018
clk_host ``u_host_ingress.u_fifo_write.g_entry[12].word[8]$_DFF_P_``  run 018
clk_apb  ``u_apb_regfile.u_slave.apb_prdata[6]$_DFF_PP0_``            run 018
======== ============================================================ =======

In the top's sign-off timing each of these registers lies within 0.01 ns
of the mean arrival of its clock at every corner.

The chip times the block through its Liberty views, whose arcs count from
the clock pins, so the chip's timer checks the interface paths directly
and the budgets serve as the plan for the chip's side.

6.3 Margins of the present layout
---------------------------------

The top's sign-off takes the reference over the top's registers alone.
The flat check takes it over the registers of both levels, whose mean
arrival lies about 0.04 ns earlier at the slow corner, because the
partitions' registers are clocked slightly earlier than the top's
(section 4.3). The hand-off run also timed the top flat, with the
partition's netlist and parasitics in each instance, the hand-off
constraints and the flow's parasitics (section 4.4). Its references are
the top's registers of section 6.2, as in the top's sign-off. The
following table gives the worst slack of the block.

=================================== =============== ========================== ==========
Measured figure                     Setup, slow     Hold, fast                 Run
=================================== =============== ========================== ==========
Top's sign-off, func                +1.628 ns       +0.072 ns                  run 018
Top's sign-off, shift               +3.159 ns       +0.068 ns                  run 018
Hand-off timing, flat, func         +0.736 ns       +0.050 ns                  run 018
Hand-off timing, flat, shift        +1.710 ns       +0.050 ns                  run 018
Flat check, func                    +0.788 ns       +0.049 ns                  run 018
Flat check, shift                   +3.069 ns       +0.049 ns                  run 018
=================================== =============== ========================== ==========

The worst flat hold paths lie inside the partitions. In ``shift`` the
worst setup path of the hand-off's flat timing is the reset bypass path of
section 4.4, and that of the flat check runs between the top's APB
registers. The minimum output delay of the output channels is 0, so a chip
register that captures ``dacN_*`` with a clock later than the reference,
or with a hold time above 0, needs hold margin on the chip's side. In the
top's sign-off the channels keep +0.233 ns of hold slack at the fast
corner.

7 Scan
======

The block has 22 scan chains, each on one clock, with their inputs on the
west edge and their outputs on the east edge (Fayette-BSG floorplan,
section 5). The following table gives the chains.

=============== ========= =================================================
Chains          Clock     Flops
=============== ========= =================================================
0 to 15         clk_core  chain 4g + c is chain c of ``u_group<g>``
16 to 19        clk_core  the top's own clk_core flops
20              clk_host  the top's clk_host flops
21              clk_apb   the top's clk_apb flops
=============== ========= =================================================

Chain n runs from ``scan_in[n]`` to ``scan_out[n]`` without inversion. In
``shift`` both ``scan_en`` and ``test_mode`` are 1 (section 4.1), and all
clock ports run at 25 MHz. Because no chain crosses a clock domain, the
three shift clocks need no phase relation, and the chains need no lockup
latches. The flops are ``sg13g2_sdfrbp_1`` and ``sg13g2_sdfrbp_2`` and the
clock gates ``sg13g2_slgcp_1``, with their test enable on ``scan_en``. The
chains are stitched in layout, and the RTL ties the scan outputs low, so
shift can be simulated only on the netlist. The memories are on no chain.
Their wrappers tie the BIST inputs inactive, so the block has no memory
test access at its ports. The following table gives the chains of the
present netlists.

=============================== ================================================ ==========
Measured figure                 Value                                            Run
=============================== ================================================ ==========
Chains 0 to 15                  486 or 487 flops                                 run 018
Chains 16 to 19                 741 or 742 flops                                 run 018
Chain 20, chain 21              573 and 71 flops                                 run 018
Longest chain (at most 1,000)   742 flops                                        run 018
Shift simulation                22 chains pass on the routed netlists, and the   run 018
                                partition's 4 chains alone
=============================== ================================================ ==========

8 Routing layers
================

The block uses all metal layers of the kit, as the following table
shows.

========== ===================================================== ==============
Layer      Use in the block                                      Free above it
========== ===================================================== ==============
Metal1     cell pins and supply rails                            no
Metal2     signals                                               no
Metal3     signals, signal pins                                  no
Metal4     signals, clock trunks at double width                 no
Metal5     signals, clock trunks at double width, clk_core pin   no
TopMetal1  supply straps of the top and of the partitions        no
TopMetal2  supply straps, supply pins                            no
========== ===================================================== ==============

The abstract obstructs every layer from Metal1 to TopMetal2 over the
whole outline, so no chip wire crosses the block. Chip signals between
the host-interface block and the DAC interface block pass north or south
of it. The signal pins carry their antenna figures in the abstract, for the
chip's router and antenna check. The following table gives the signal
wire length on each layer of the present layouts, clock nets included, for
the top's own wires and for one partition.

============ ============== ============== ==========
Layer        Top            One partition  Run
============ ============== ============== ==========
Metal2       620,844 um     177,216 um     run 018
Metal3       469,510 um     268,616 um     run 018
Metal4       981,544 um     130,547 um     run 018
Metal5       174,882 um     215,289 um     run 018
TopMetal1    0              0              run 018
TopMetal2    0              0              run 018
Total        2,246,780 um   791,669 um     run 018
============ ============== ============== ==========

9 Corners and derates
=====================

Sign-off timed both modes at three corners, with the parasitics that it
extracts itself. The kit's extraction rules are nominal, so sign-off
scales the wire capacitance for the maximum and minimum RC. The following
table gives the corners.

========= ================ ================ =============== ==========================================
Corner    Standard cells   Memories         Wires           Checks
========= ================ ================ =============== ==========================================
slow      1.08 V, 125 C    1.08 V, 125 C    maximum RC      setup, hold, transition, capacitance,
                                            (x 1.12)        fanout
typical   1.20 V, 25 C     1.20 V, 25 C     nominal RC      the same, and power, static drop and clock
                                                            pin transition
fast      1.32 V, -40 C    1.32 V, -55 C    minimum RC      setup, hold, transition, capacitance,
                                            (x 0.88)        fanout
========= ================ ================ =============== ==========================================

The kit has no memory view at -40 C, so the fast corner takes the -55 C
one. Cells and nets are derated by 10% early and late at every corner.
The figure covers 5% on-chip variation and the specification's 5% aging
derate on late cell delays at the slow corner, held as one figure because
sign-off applies one derate to all corners. Hold at the fast corner is
therefore checked with the aged figure as well, which is tighter than the
unaged case that the specification asks for. The following table gives
the other limits that sign-off held.

======================================= ====================================
Limit                                   Value
======================================= ====================================
Setup uncertainty                       3% of each period (section 4.1)
Hold uncertainty                        0.05 ns
Crossings between clocks, reset ports   at most 7.512 ns, no hold check
Port registers off the reference        0.5 ns (clk_core, clk_host), 0.6 ns
                                        (clk_apb), 1.2 ns in shift
Clock pin transition, typical           150 ps
======================================= ====================================

10 Release 1.2: memories idle in shift and spare cells
======================================================

10.1 Memories in shift
----------------------

From release 1.2 every memory's ``A_MEN`` is gated with ``~scan_en``
(Fayette-BSG interface, section 3.3), so the 20 memories are idle while
the chains shift. Functional and capture behaviour are those of release
1.1, which the equivalence checker proves for both routed netlists with
``scan_en`` at 0 against release 1.1's RTL. A gate-level shift run of the
routed netlists finds ``A_MEN`` at 0 on every shift edge of every macro
(``make memory-idle-eco``). The following table gives the power of the
block (top with four partitions) before and after (runs 018 and 019).

======= ======== ================= =================
Mode    Corner   Release 1.1       Release 1.2
======= ======== ================= =================
func    slow     40.39 mW          40.46 mW
func    typical  49.41 mW          49.49 mW
func    fast     61.65 mW          61.75 mW
shift   slow     42.21 mW          34.50 mW
shift   typical  51.94 mW          42.61 mW
shift   fast     65.14 mW          53.13 mW
capture slow     7.78 mW           7.79 mW
capture typical  9.42 mW           9.44 mW
capture fast     11.77 mW          11.79 mW
======= ======== ================= =================

In shift the memories' write and read enables, address and write data
still follow the chains (about 3 mW of ``A_DIN`` toggling at the fast
corner), which the macros ignore with ``A_MEN`` at 0. The worst power case
stays ``func`` at the fast corner, 72.93 mW for the block (static timer's
convention), with a drop of 0.082% on ``VDD`` and 0.093% on ``VSS``. The
block's pins, outline, clocks, port budgets and supply pins are those of
release 1.1.

10.2 Spare cells
----------------

Each level holds about 1% of its cells as spares for later metal-only
changes: 143 in each partition and 297 at the top, 13 and 27 of each of
two-input NAND, NOR, AND, OR and XOR gates, 2:1 muxes, inverters
(``sg13g2_inv_1``, ``sg13g2_inv_4``), buffers (``sg13g2_buf_1``,
``sg13g2_buf_4``) and scan flops (``sg13g2_sdfrbp_1``). They stand on a
grid over every logic region (the partition's two west bands and its east
region, the top's west and east strips), as ``eco/spares/*.csv`` lists
with master and place. Every input is tied by a tie cell of its own, the
outputs are open, and the cells are ``dont_touch``. A spare flop's clock
pin sits on the nearest leaf clock net with a free load, and its data,
scan and reset inputs are tied inactive. It joins no chain.

A metal-only change uses a spare as follows: the tie net of the inputs
that the change needs is cut, the spare's inputs and output are joined to
the nets of the change on the metal layers, and the base layers stay as
they are. A spare flop is already clocked, so only its data, reset and
scan inputs are joined. The timing, drop and density figures of section
3 and the Liberty views then change and are written again.

10.3 ECO flow
-------------

The ECO reads release 1.1's final databases and writes only under
``build/eco``. Its stage (``eco/logic_eco.tcl``) removes the metal fill and
filler cells, inserts the gates at the macro pins and the spares, places
the new cells on free sites with every other cell locked, routes the
changed nets incrementally, widens any trunk taper that the router
narrowed, and places filler cells again. Fill, extraction, views and GDS
then run with release 1.1's rules in the ECO's folder. Each level's ECO
has its own sign-off configuration (``signoff/*_eco.toml``) with the same
limits and a frozen table that keeps ports, placement, clock tree, pins,
pin order and outline, and at the top the logic too, with the spares as
the only exception. ``make handoff`` of the ECO's layouts writes its views
to ``build/eco/handoff``.

11 Release 1.3: STATUS.REVISION by a metal-only change
======================================================

11.1 The field
--------------

From release 1.3, STATUS bits 15:8 give the release as two BCD digits,
0x13 (Fayette-BSG interface, section 6); releases 1.0 to 1.2 read 0x00
there. Software tells the releases apart by that field alone: ID and every
other register and bit are as before. In the logic the field is the term
``take & ~access_write & (access_address == 1)`` ORed into the old data
net of each of ``response_data`` bits 8, 9 and 12 of ``register_bank``, so
a STATUS write, which takes with ``error`` set, still returns 0 with
``apb_pslverr``. Only the top changed. The partition, its views, GDS and
sign-off run are release 1.2's.

11.2 Spares used and left
-------------------------

The change takes four of release 1.2's spares at the top, chosen by the
stage (``eco/metal_eco.tcl``) by distance from the three flops and the
address decode. The register bank lies in the top's west strip, where the
nearest spares that make a two-input function are the 2:1 muxes and XOR
gates of the strip's spare column. The term is ``a & ~b`` of two nets of
release 1.2's routed netlist, found by their function
(``eco/revision_nets.py``): ``a`` is the decode of ``access_address ==
1``, and ``b`` the NAND of ``take`` with a read decode that holds at
address 1, so that ``a & ~b`` is the term for every value of the access
logic's fifteen inputs. Each OR is a mux
with both its select and its 1-input on the term, or, for bit 8, an XOR,
which equals the OR there because the old data net is 0 whenever the term
is 1 (the stage checks it over the access logic's inputs, and the
equivalence proof covers it).

=================== ============== ==================== ==============================================
Spare               Kind           Place (um)           Role
=================== ============== ==================== ==============================================
``spare_mux2_1_20`` mux2           50.40, 2305.80       term: ``A0`` on ``a``, ``S`` on ``b``, ``A1`` on
                                                        its tie-low
``spare_xor2_1_20`` xor2           111.36, 2305.80      ``response_data[8]``: old data net ^ term
``spare_mux2_1_19`` mux2           50.40, 2245.32       ``response_data[9]``: old data net \| term
``spare_mux2_1_21`` mux2           111.36, 2426.76      ``response_data[12]``: old data net \| term
=================== ============== ==================== ==============================================

The spares left are 293 at the top: 27 each of nand2, nor2, and2, or2,
inv_1, inv_4, buf_1, buf_4 and sdfrbp_1, 24 mux2 and 26 xor2, listed with
their places in ``eco/spares/fayette_core_metal_left.csv``, which the
stage writes and sign-off checks against the build. The partition's 143
spares are all left (``eco/spares/beacon_group.csv``).

11.3 Spare flops and their clocks
---------------------------------

A spare flop's clock pin sits on a leaf of the clock tree (section 10.2).
Where that leaf is behind a clock gate, the flop is clocked only while the
gate is open, so a change that uses it must either want that enable or
leave the flop's data held while the gate is shut. The following table,
written by ``eco/spare_flop_clocks.py`` from the routed netlists
(``eco/spares/spare_flop_clocks.csv``), gives each spare flop's clock
gate. 34 of the 40 are behind a gate; six hang on ungated leaves of
``clk_core``.

============== ============= ====================================================================== ====================================
Level          Spare flop    Clock gate of its leaf (RTL instance)                                  Gate enable, routed netlist
============== ============= ====================================================================== ====================================
beacon_group   sdfrbp_1_0    ``u_stepper.u_line.u_gate``                                            ``net4028``
beacon_group   sdfrbp_1_1    ``u_schedule_port.u_data.u_gate``                                      ``net2334``
beacon_group   sdfrbp_1_2    ``u_schedule_port.u_data.u_gate``                                      ``net2334``
beacon_group   sdfrbp_1_3    none: ``clk_core`` ungated                                             none
beacon_group   sdfrbp_1_4    none: ``clk_core`` ungated                                             none
beacon_group   sdfrbp_1_5    ``u_rotator.u_held.u_gate``                                            ``u_sequencer.slot_valid[12]``
beacon_group   sdfrbp_1_6    ``u_schedule_port.u_data.u_gate``                                      ``net2334``
beacon_group   sdfrbp_1_7    ``u_chip_generator.u_high.u_gate``                                     ``net3933``
beacon_group   sdfrbp_1_8    ``u_chip_generator.u_low.u_gate``                                      ``net3932``
beacon_group   sdfrbp_1_9    none: ``clk_core`` ungated                                             none
beacon_group   sdfrbp_1_10   ``u_stepper.u_line.u_gate``                                            ``net4028``
beacon_group   sdfrbp_1_11   ``u_chip_generator.u_low.u_gate``                                      ``net3932``
beacon_group   sdfrbp_1_12   ``u_chip_generator.u_fetch.u_gate``                                    ``net3931``
fayette_core   sdfrbp_1_0    ``u_host_ingress.u_fifo_write.g_entry[11].u_entry_gate``               ``net24518``
fayette_core   sdfrbp_1_1    ``u_crossbar.g_slice[0].u_slice.u_local_gate``                         ``u_crossbar.g_slice[0].u_slice._0009_``
fayette_core   sdfrbp_1_2    ``u_crossbar.g_slice[0].u_slice.u_local_gate``                         ``u_crossbar.g_slice[0].u_slice._0009_``
fayette_core   sdfrbp_1_3    ``u_crossbar.g_slice[0].u_slice.g_crosspoint[0].u_crosspoint_gate``    ``u_crossbar.g_slice[0].u_slice._0016_``
fayette_core   sdfrbp_1_4    ``u_crossbar.g_slice[0].u_slice.g_crosspoint[0].u_crosspoint_gate``    ``u_crossbar.g_slice[0].u_slice._0016_``
fayette_core   sdfrbp_1_5    ``u_crossbar.g_slice[0].u_slice.u_sum_gate``                           ``u_crossbar.g_slice[0].u_slice._0008_``
fayette_core   sdfrbp_1_6    ``u_crossbar.g_slice[1].u_slice.u_sum_gate``                           ``u_crossbar.g_slice[1].u_slice._00017_``
fayette_core   sdfrbp_1_7    ``u_crossbar.g_slice[1].u_slice.u_local_gate``                         ``u_crossbar.g_slice[1].u_slice._00018_``
fayette_core   sdfrbp_1_8    ``u_crossbar.g_slice[1].u_slice.u_sum_gate``                           ``u_crossbar.g_slice[1].u_slice._00017_``
fayette_core   sdfrbp_1_9    none: ``clk_core`` ungated                                             none
fayette_core   sdfrbp_1_10   ``u_host_ingress.u_scheduler.g_port[1].u_port_gate``                   ``net23480``
fayette_core   sdfrbp_1_11   ``u_host_ingress.u_fifo_write.g_entry[1].u_entry_gate``                ``net24510``
fayette_core   sdfrbp_1_12   ``u_host_ingress.u_fifo_write.g_entry[13].u_entry_gate``               ``net24370``
fayette_core   sdfrbp_1_13   ``u_host_ingress.u_assembler.u_command_gate``                          ``net24623``
fayette_core   sdfrbp_1_14   none: ``clk_core`` ungated                                             none
fayette_core   sdfrbp_1_15   ``u_crossbar.g_slice[2].u_slice.u_local_gate``                         ``u_crossbar.g_slice[2].u_slice._00009_``
fayette_core   sdfrbp_1_16   ``u_crossbar.g_slice[2].u_slice.u_local_gate``                         ``u_crossbar.g_slice[2].u_slice._00009_``
fayette_core   sdfrbp_1_17   ``u_crossbar.g_slice[2].u_slice.u_local_gate``                         ``u_crossbar.g_slice[2].u_slice._00009_``
fayette_core   sdfrbp_1_18   ``u_crossbar.g_slice[2].u_slice.u_sum_gate``                           ``u_crossbar.g_slice[2].u_slice._00008_``
fayette_core   sdfrbp_1_19   ``u_crossbar.g_slice[3].u_slice.g_crosspoint[3].u_crosspoint_gate``    ``net23581``
fayette_core   sdfrbp_1_20   ``u_crossbar.g_slice[3].u_slice.u_local_gate``                         ``u_crossbar.g_slice[3].u_slice._00009_``
fayette_core   sdfrbp_1_21   none: ``clk_core`` ungated                                             none
fayette_core   sdfrbp_1_22   ``u_crossbar.g_slice[3].u_slice.u_local_gate``                         ``u_crossbar.g_slice[3].u_slice._00009_``
fayette_core   sdfrbp_1_23   ``u_host_ingress.u_assembler.u_dropped_gate``                          ``net23588``
fayette_core   sdfrbp_1_24   ``u_host_ingress.u_scheduler.g_port[3].u_port_gate``                   ``net24613``
fayette_core   sdfrbp_1_25   ``u_host_ingress.u_scheduler.g_port[3].u_port_gate``                   ``net24613``
fayette_core   sdfrbp_1_26   ``u_host_ingress.u_scheduler.g_port[2].u_port_gate``                   ``net23481``
============== ============= ====================================================================== ====================================

11.4 A later revision value
---------------------------

A later metal-only change sets another value in the same way. The term net
``revision_term`` stays and can drive more ORs. For each field bit that
turns to 1, one spare that makes a two-input OR (a mux2 or or2; an xor2
where the old data net is 0 whenever the term is 1; or a nand2 with two
inverters) goes between that bit's old data net and its flop, as in
release 1.3. For each bit that turns to 0, the flop's ``D`` is joined to
its old data net again and the OR's output is left open. With 0x13 set,
0x14 needs one more OR (bit 10) and two reconnections (bits 8 and 9). Near
the register bank the spares left are inverters and buffers within 100 um
(``spare_inv_4_21``, ``spare_buf_1_21``, ``spare_inv_1_21``,
``spare_inv_4_22``, ``spare_inv_1_22``), the next two-input gates about
300 um off (``spare_xor2_1_19``, ``spare_or2_1_19``), so a later change
runs longer wires or builds its OR from a nand2 and inverters. The stage
chooses from the list of release 1.2's spares that are still on their tie
nets, so it skips those that release 1.3 used.

11.5 Metal-only flow
--------------------

The change reads release 1.2's final top database and writes only under
``build/metal``. Its stage removes the fill of Metal1 to Metal3, connects
the four spares, cuts at each flop only the branch of its old data net that
reaches the pin, below Metal4, and the tie wires of the spare inputs that
move (``eco/cut_branches.py``), routes the new connections alone on Metal2
and Metal3 with every other net held, cures antennas with metal bridges
only (none were needed), and fails on any change to a cell,
to another net's wire, to the supply wiring or to the fill from Metal4 up.
The fill step runs the fill stage of release 1.1 with only Metal1 to
Metal3 filled again, with its keep-outs, and fails if a changed net is
slower than the fill stage's 0.6 ns bound. The final stage and the GDS then
run with release 1.1's rules. ``eco/compare_layers.py`` compares every
shape from Via3 up, every cell and every port with release 1.2's DEF, and
``eco/compare_gds.py`` lists the GDS layers that differ. The configuration
``signoff/fayette_core_metal.toml`` holds ``[frozen]`` with ports,
placement, clock tree, pins, pin order, outline and base layers, and the
layers Via3, Metal4, Via4, Metal5, TopVia1, TopMetal1, TopVia2 and
TopMetal2. ``make metal-handoff`` writes release 1.3's views to
``build/metal/handoff``.

12 Release 1.4: power recovery in the partition
===============================================

12.1 The power patch
--------------------

Release 1.4 draws less power in the partition where it did work whose
result was never used. The patch ``eco/power.patch`` is applied to copies
after release 1.2's memory-idle patch, and the register bank takes
REVISION 0x14 (``eco/revision14.patch``, after release 1.3's patch). One
RTL copy in ``build/recovery/rtl`` serves both levels, and both design
descriptions are written from its one list of patched files. Samples,
``psum_valid``, ``psum_data``, frame timing and latency are as in release
1.3. Every enable comes from the sequencer's slot tokens. The following
table gives the fixes.

==== =========================== ==================================================================
Fix  Where                       What stops
==== =========================== ==================================================================
F1   ``chip_generator``,         The message macro's second read of a slot (the window's last
     message port                word) where it is the slot's first word, read in the cycle
                                 before. The request keeps its cycle, so host writes land as
                                 before; the macro is not enabled and its output still holds
                                 the word.
F2   ``chip_generator``,         Schedule words 0 and 1 are held with their beacon
     schedule port               (``u_word0``, ``u_word1``), and the read of a held word is
                                 skipped, so a beacon's four satellite slots read each word once.
                                 Word 1 is never read for a biphase-L beacon. A cut that cancels
                                 slots in flight and a host write of the schedule end what is
                                 held.
F3   ``slot_sequencer``          The per-age copies of each slot's address, flags, satellite and
                                 marks load only when a token moves into their group: stage 0
                                 and the even ages in the cycles of the read requests, the odd
                                 ages between them, behind two new clock gates.
F4   ``carrier_rotator``         Sine and cosine load only in the cycle after the phase's last
                                 stage loads, since loading again gives the same value.
==== =========================== ==================================================================

F1 was first written as a skip of any read of the address that the macro
read last. In the four-state simulation of the routed netlist, a read of a
path-state word that the host never wrote carried an unknown address into
that rule's held address and spoilt every later skip decision (the
``epochs`` run), so F1 keeps no state from one slot to the next. The
west-edge input registers and the interpolator's coefficients were
considered and left out (run 023).

12.2 Partition layout
---------------------

The partition is synthesized and laid out again with release 1.1's
scripts, inside release 1.2's outline: the floorplan takes release 1.2's
core (1,452.00 x 725.76 um), and a stage after the power grid puts every
signal pin on its released shape and every register and clock gate that
release 1.2 has (1,798 of 1,977) in its released place, orientation and
size (``eco/recovery/place_seed.tcl``). The clock tree is built again from
release 1.2's (``eco/recovery/clock_clone.tcl``): its buffers in their
places, the released nets with their sinks and non-default rules, where a
sink keeps its clock domain, less the eight buffers whose sinks all moved
behind the new gates. The five new clock gates take a buffer of
their own on the tap, their registers are clustered eight to a buffer, and
registers new to the tap hang on its nearest leaf. About 1% spare cells
(132, ``eco/spares/beacon_group_recovery.csv``) are sown after the tree by
release 1.2's procedure, and the clock gate of each spare flop's leaf is
in ``eco/spares/spare_flop_clocks_recovery.csv`` (9 of 12 gated). The
abstract LEF equals release 1.2's in size, pins, supply shapes and
obstructions (``make recovery-lef-compare``).

12.3 Interface against release 1.2
----------------------------------

The top's tree, placement and cells are frozen, so the partition must keep
release 1.2's interface: tree-path arcs and the clock arrival at each port
register within 10 ps at every corner, pin capacitance not above release
1.2's and hold arcs no worse (``make recovery-interface``). The present
layout does not meet it, and the item is pending. The following table gives
the worst change at each corner (run 024).

=================================== ============ ============ ============
Item                                slow         typical      fast
=================================== ============ ============ ============
``max_clock_tree_path``             +172.9 ps    +61.5 ps     +6.7 ps
``min_clock_tree_path``             -84.0 ps     -66.9 ps     -51.6 ps
Port registers outside 10 ps        210 of 241   210 of 241   204 of 241
Worst port register                 -40.6 ps     -41.9 ps     -37.4 ps
Input capacitance, largest rise     +1.58 fF     +1.56 fF     +1.58 fF
Input hold arc, largest rise        +318 ps      +236 ps      +177 ps
=================================== ============ ============ ============

The tree built by the tree builder (attempt 1) moved port registers by up
to 145 ps. Rebuilding release 1.2's tree with its registers in place
(attempt 2) brought them within 44 ps, and its non-default rules and the
gates' own buffer (attempt 3) within 23 ps at the fast corner and 34 ps at
the slow one, with 226 of 241 within 10 ps at the fast corner. That layout
left 39 registers that release 1.2 had sized up out of every scan chain,
since the scan stitch takes the scan flop of one size alone; with the
netlist's sizes kept and the eight released buffers that no longer drive
a load removed, the released layout gives the figures above; giving those
registers their released size after the stitch did not bring them
closer. What is left comes
from the leaves that lost the sequencer's and the rotator's ungated
flops to the new gates, which now drive fewer loads, from the new gated
registers, which set the tree's new earliest and latest arrivals, and from
the paths between pins and port registers, whose buffers are placed anew.
Flat timing between the levels on the frozen top passes: hold +0.162 ns at
the fast corner (release 1.3: +0.052 ns, bound +0.020 ns) and setup
+1.886 ns at the slow corner.

12.4 The top
------------

Release 1.4's top is release 1.3's routed top with STATUS.REVISION set to
0x14 by wires alone, as section 11.4 describes. The flop of
``response_data`` bit 10 takes an OR of its old data net with
``revision_term``, and the flops of bits 8 and 9 are joined to their old
data nets again; the ORs that drove them keep their inputs and their
outputs are left open. No cell is added, removed, moved or resized. The
old data net of bit 10 is driven by a nand3_1 beside the flop and reached
0.77 ns of slew when routed straight to the OR 300 um away, so a spare
buffer beside its driver takes the long wire. The following table lists
the two spares taken into use.

=================== ============== ==================== ==============================================
Spare               Kind           Place (um)           Role
=================== ============== ==================== ==============================================
``spare_buf_1_21``  buf_1          111.36, 2487.24      ``revision_buffer_10`` = ``_1218_``
``spare_or2_1_19``  or2_1          111.36, 2184.84      ``response_data[10]`` = ``revision_buffer_10``
                                                        \| ``revision_term``
=================== ============== ==================== ==============================================

The spares left are 291 at the top (``eco/spares/fayette_core_recovery_left.csv``).
The change routes 6 nets and cuts 4 more, adds 714.0 um of Metal2 and
207.9 um of Metal3 and removes 443.7 and 38.0 um, with none on Metal1 or
from Via3 up. The old data net of bit 8 regains its flop beside its
driver, so the router routes that net anew and moves 46.6 um of its own
Metal2. The final DEF keeps every cell, port and held layer of release
1.3, and the GDS differs only on Metal2 and Metal3 (drawing and fill), Via1
and Via2; the partition's cell is compared at its own level
(``make recovery-top-layers recovery-top-gds-compare``).

12.5 Proofs and bench
---------------------

A proof from reset (``make recovery-proof``) shows the partition with the
patch equal to release 1.3's partition RTL: ``psum_valid``, ``psum_data``
and every write input of the five macros in every cycle, read enables
except where the patched design skips a read, each skipped message read
a read of the line that the macro's output holds, each skipped schedule
read covered by invariants on the held words, and every gated register
equal wherever it is read. Each macro is one shared model of its 256
lines, written by the reference's writes, with an output register for
each design. The proof closes by induction of length 4 with a base case of
5 cycles, with ``scan_en`` and ``test_mode`` at 0, and fails on three
planted wrong enables. The equivalence checker could not serve, since it
takes macro pins as outputs that must be equal (``tools/README.rst``).

The bench expects REVISION 0x14 (``eco/recovery_bench.patch``) and fails on
release 1.3's routed top at the first STATUS read. Bound checkers assert
every skipped read and stopped register on the RTL (testbench description,
section 8). The routed netlists are proved equal to the RTL copy, and the
top against release 1.3's RTL differs only at ``response_data`` bits 8, 9
and 10 (``eco/recovery/unequal_points.txt``). The partition cannot be
compared register by register with release 1.3's RTL, since the patch
regroups its registers (439 have no partner of the same name); the proof
from reset stands in, and the item is pending.

12.6 Cell Liberty by step
-------------------------

Sign-off reads the flow platform's cell Liberty, revision 0.1.3. Synthesis,
the flow, the partition views and the project's flat timing, power and
current-density checks read the kit's revision 0.1.4. The two revisions'
delay and constraint tables move the slack of release 1.3's 201 traced
paths by at most 0.7 ps. Revision 0.1.4 also gives every input pin a
capacitance range about 11% each side of its nominal value, whose upper
end the timer takes on late paths and whose lower end on early ones. With
that range, slack is 8 to 95 ps lower on the traced paths and 214 ps lower
on the top's worst setup path (func, slow). The following table gives the
file that each step reads.

=================================== ================ ==========================================
Step                                Cell Liberty     Record
=================================== ================ ==========================================
Synthesis                           kit 0.1.4        ``build/beacon_group/synth/run.json``
Flow stages                         kit 0.1.4        final stage logs
Partition views                     kit 0.1.4        view logs
Flat timing, flat clock, power,     kit 0.1.4        check logs
current density
Sign-off                            platform 0.1.3   ``timing/*/*/sta.tcl`` of each run
Timing trace                        platform 0.1.3   trace logs
=================================== ================ ==========================================

The timing trace of release 1.3 first read the kit's revision, and its
slack lay up to 95 ps below sign-off's on the traced paths. It now reads
the files that sign-off read, fails on any other, and fails on a traced
slack more than 1 ps from sign-off's; over the 201 traced endpoints the
largest difference left is 0.002 ps. The project's own flat checks still
read the kit's revision and so lie below sign-off on setup.

12.7 Power
----------

Sign-off gives the partition 12.196 mW and the block 54.442 mW (func,
typical corner, sustained workload), against 13.20 and 58.46 mW in release
1.3. The project's power run (section 3.5) gives each corner and mode in
the layout tool's convention, in the following table (run 024).

======= ======== ============= ============= =========== ===========
Mode    Corner   Block 1.3     Block 1.4     Part. 1.3   Part. 1.4
======= ======== ============= ============= =========== ===========
func    slow     40.462 mW     37.756 mW     9.136 mW    8.459 mW
func    typical  49.494 mW     46.220 mW     11.201 mW   10.383 mW
func    fast     61.749 mW     57.545 mW     14.024 mW   12.973 mW
shift   slow     34.496 mW     34.892 mW     5.686 mW    5.782 mW
shift   typical  42.614 mW     43.097 mW     7.073 mW    7.190 mW
shift   fast     53.134 mW     53.697 mW     8.938 mW    9.075 mW
capture slow     7.794 mW      7.287 mW      1.732 mW    1.605 mW
capture typical  9.439 mW      8.825 mW      2.107 mW    1.953 mW
capture fast     11.792 mW     11.003 mW     2.641 mW    2.444 mW
======= ======== ============= ============= =========== ===========

Func power at the fast corner, the worst power case, falls, and shift and
capture stay below func at every corner. Shift power rises slightly, since
the new gates open in shift while the memories are already idle. By unit,
the schedule macro saves 0.30 mW, the message macro 0.20 mW, the
sequencer 0.26 mW and the rotator 0.05 mW at func typical in that
convention, against 0.03 mW more in the chip generator and 0.01 mW more in
the clock gates.

13 Release 1.5: the grade at the service load
==============================================

In service the block runs frames back to back. Release 1.5 measures power,
current density and drop at that load on release 1.4's layouts, which it
keeps. Every check passes, so no layout changed. The figures below come from
run 028 (``make service-*`` in the working build) unless named otherwise.

13.1 Service loads
------------------

The model writes six case sets (``model/service_cases.py``, built by
``make service-cases``), each replayed by the testbench's ``workload`` run
with ``+cases``. After the load of 512 paths and the first epoch, frames run
back to back for 69 frames with all 512 paths active, and the host stream
writes the next trajectory segment at four path-state writes a frame, one a
partition, which is the highest rate that the host windows allow. The
segment never completes inside the run, so no swap falls in it; in service
the swap comes once in 512,000 frames and its cycles are left out. The APB
writes the crosspoints during the load and reads STATUS before the first
epoch, and makes no transfer in the window. The following table gives the
loads and why each was run.

============ ============================================ =================================
Load         Contents                                     Reason
============ ============================================ =================================
typical      half OQPSK, half biphase-L by beacon, the    the mix of the workload case; the
             workload case's gains and Doppler            specification gives no typical mix
oqpsk        every beacon OQPSK                           longest code words, most chip
                                                          generator and schedule activity
biphase      every beacon biphase-L                       the partition's other mode
unequal      groups 0 to 3 at 100, 75, 25 and 0% OQPSK    the partitions' rails differ
spread       half OQPSK, gains and Doppler spread high    most carrier and interpolator
                                                          toggling
crosspoint   every crosspoint on, gains 5 and 6           the top's east strip, with the
                                                          model showing no channel saturated
============ ============================================ =================================

Every load passes the bench on the RTL (``make service-bench``: 68 samples
checked, 0 mismatches, ``BENCH PASS``). The gate-level runs take release
1.4's routed top with four copies of its routed partition and release 1.4's
bench (the testbench with release 1.4's patch for REVISION 0x14, as its
sign-off runs it), with access counters bound to the five macros of each
partition. The activity window covers frames 1 to 68 of the first epoch
(17,680 cycles), from the first full frame after the load. The simulator
counts activity from a given time to the end of a run, so the window is the
difference of two runs of the same simulation, one counting from each end;
``clk_core`` toggles exactly 35,360 times in every window. The window check
(``make service-window``) holds every frame of every load to 128 reads and
128 write-backs in each path-state macro of every partition instance, and
fails on a window that starts inside the load (``make
service-window-selftest``). About 20,000 top nets, mostly in the crossbar,
are unknown for the first 17 to 23 cycles of each window while its pipeline
fills, and their transitions to and from unknown are not counted.

13.2 Calibration
----------------

On the sustained workload, with the window set to the whole run, every
partition instance at ``u_group0``'s activity and the static timer's own
macro model, the project's chain gives 12.234 mW for the partition and
54.621 mW for the block (top 5.685 mW plus four partitions), against
sign-off's 12.196 and 54.442 mW (+0.31% and +0.33%, bound 0.5%). The
counted ``A_MEN`` and ``A_REN`` of every macro give sign-off's duties
within 0.084% (bound 0.2%). The rest of the offset comes from the kit's cell
Liberty, which the project's sessions read, where sign-off reads the flow
platform's. The check fails on a window that covers only the steady frames
and on toggle counts divided by the wrong time (``make
service-calibration-selftest``).

13.3 Macro power per access
---------------------------

The macros' Liberty gives the clock pin's energy under ``when`` states of
``A_MEN``, ``A_WEN`` and ``A_REN``. The static timer, in sign-off and in
the flow, evaluates each state as the product of the three pins' duties as
if they were independent. On the sustained workload a path-state macro is
enabled in 30% of cycles, reads in 14% and writes in 16%, so the timer puts
3.7% of cycles in the read state and 4.0% in the write state where the
counts give 14.5% and 15.6%, and prices the macro at 0.74 mW against
2.36 mW at typical. Sign-off's ``power_mw`` therefore prices the macros at
about a third of their Liberty energy on that workload. In service the
enable is high in nearly every cycle, reads and writes each take 49%, and
the timer puts 24% in the simultaneous read-and-write state and 25% in the
enabled idle state, so it gives 6.30 mW against 7.42 mW. The project prices
each macro per counted access (read, write, enabled without access,
disabled) at each corner's energy (``make service-power``), and the check
fails on a Liberty without a read state and on counts that exceed the
cycles (``make service-pricing-selftest``).

13.4 Power
----------

The following table gives the block's power in func (top and four
partitions, each at its own activity, macros per access) and its density
over the block's outline of 5.866 mm2, at the sustained workload and at the
worst load, which is ``oqpsk`` at every corner. The timer's own figure
stands beside each.

======= ============ ============ ============ ============ ==============
Corner  Sustained    Sustained,   Worst load   Worst load,  Density at the
        (mW)         timer (mW)   (mW)         timer (mW)   worst (mW/mm2)
======= ============ ============ ============ ============ ==============
slow    63.09        44.47        159.26       139.00       27.15
typical 76.57        54.48        192.27       169.57       32.78
fast    95.98        67.81        243.84       213.72       41.57
======= ============ ============ ============ ============ ==============

A partition draws 46.1 to 47.3 mW at typical on the service loads, of which
the five macros take 25.7 mW, registers 12.1 to 12.5 mW and the clock tree
2.9 mW; the four instances of one load lie within 1.7%. The top's own
cells draw 3.46 mW at typical in service, against 5.69 mW on the sustained
workload, whose host load is not in the service window. The layout tool's
own figure lies 5.5 to 5.9% below the timer's in service and 15% below on
the sustained workload. The die temperature follows from these figures and
the chip's package, and is the chip's.

13.5 Current density and drop
-----------------------------

The grade (section 3.4) is checked at the fast corner on every load and on
release 1.4's sustained inputs, the partition solved once for each
instance's own power table and the top with each instance's own total at
its pins, and each segment is judged at its worst over loads and instances
(``make service-grid-current``). Each macro's current reaches its own
supply pins within 0.02% of its row of the power table. Every signal net of
both levels is checked at every corner (``make service-signal-current``),
each resistor of its extracted network carrying the switched charge of the
capacitance beyond it at the net's largest toggle rate over loads and
instances, by its rectified average against the DC figure and by its RMS
current against 5 K of heating. The following table gives the smallest
margin of each kind.

=================== ============================== ============ ============ ============ =================
Segment             Place                          Sustained    Service      Limit        Set by
=================== ============================== ============ ============ ============ =================
Metal1 cell stub    partition ``VDD``, 0.16 um     0.031 mA     0.049 mA     0.069 mA     biphase,
                                                   (54.1%)      (29.2%)                   ``u_group0``
Metal1 cell stub    top ``VDD``, 0.16 um           0.041 mA     0.041 mA     0.069 mA     unequal
                                                   (40.7%)      (40.4%)
Metal1 rail         partition ``VDD``, 0.44 um     0.055 mA     0.078 mA     0.188 mA     oqpsk,
                                                   (71.0%)      (58.8%)                   ``u_group2``
Via1 to Via4        partition ``VDD``, 10 cuts     0.055 mA     0.080 mA     1.712 mA     oqpsk
                                                   (96.8%)      (95.4%)
Macro supply pin    ``g_state[1]`` ``VSS!``,       0.024 mA     0.238 mA     2.405 mA     unequal,
                    Metal4 2.81 um                 (99.0%)      (90.1%)                   ``u_group3``
TopVia1             partition ``VDD``, 4 cuts      0.055 mA     0.183 mA     2.397 mA     unequal
                                                   (97.7%)      (92.4%)
Partition pin       top, ``u_group2`` ``VDD``,     0.609 mA     2.392 mA     25.68 mA     oqpsk
                    TopMetal1 4 um                 (97.6%)      (90.7%)
TopMetal1 strap     top ``VSS``, 4 um              0.412 mA     1.617 mA     25.68 mA     oqpsk
                                                   (98.4%)      (93.7%)
Signal net          partition ``_00535_``          -            0.030 mA     0.069 mA     biphase,
                    (0.19 pF, a toggle a cycle)                 (56.7%)                   ``u_group0``
Signal net, RMS     same net, fast corner          -            0.320 mA     2.645 mA     biphase
                                                                (87.9%)
Signal net, top     ``net24623``                   0.007 mA     -            0.069 mA     sustained
                                                   (89.3%)
Clock net, RMS      partition                      0.910 mA     same         3.048 mA     load-free
                    ``clknet_5_3__f_clock_tap``,   (70.1%)
                    Metal5, fast
=================== ============================== ============ ============ ============ =================

The cell stub nearest its limit at 0.16 um stands at 56.4% against the
0.26 um of the cells' drawn fingers, shown beside the judgement only. The
signal check takes each resistor at the narrowest limit among the layers
that its net uses, since the extraction gives no layer for a resistor, so
every net is judged as Metal1 of 0.16 um. The clock check takes each clock
net's average in one direction (C V f), where the signal check counts both
halves (C V times the toggle rate); on the signal check's convention the
clock nets' average margin would fall from about 82% to about 65%.

Each level is held to its share of the drop in millivolts of the 1.2 V
nominal supply, and the levels' sum to 3% (36 mV), at the fast corner's
1.32 V solve. The following table gives the worst over the loads and
instances.

====== ================= ================= ================= ================= ===========
Rail   Partition,        Top, sustained    Partition,        Top, service      Sum,
       sustained                           service                             service
====== ================= ================= ================= ================= ===========
VDD    0.495 mV          0.628 mV          0.774 mV (oqpsk)  0.631 mV (oqpsk)  1.405 mV
VSS    0.590 mV          0.634 mV          0.886 mV (spread) 0.634 mV          1.520 mV
====== ================= ================= ================= ================= ===========

Both levels stay far within their shares of 24 and 12 mV. The partitions'
current enters the top at their TopMetal1 pins, under the TopMetal2
straps, so the top's own drop hardly moves with the load. Each new check
fails on its bad cases (``make service-em-selftest``: a segment and a
macro pin over their limits, a level over its share, a macro whose pins
miss its row, a signal net over its average and its RMS limit, and a net
without activity).

13.6 The partition view's clock pin
-----------------------------------

The view of release 1.4's partition asks more of the top at its clock pin
than release 1.2's at the slow corner (run 024). Each arc is traced to the
path or sink that sets it in the view's own session (``make
recovery-clock-pin-trace``), and the trace fails on release 1.2's views
(``make recovery-clock-pin-selftest``). The following table gives them at
the slow corner.

================ ============ ============ ====================================================
Arc              Release 1.2  Release 1.4  Set by in release 1.4
================ ============ ============ ====================================================
minimum_period   6.846 ns     7.129 ns     ``u_rotator.u_phase_late.q[8]`` to
                                           ``u_rotator.u_sine_cosine.q[17]``, whose capture
                                           clock arrives 318 ps before its launch clock
min_pulse_width  0.684 ns     0.730 ns     ``u_sequencer.g_stage[14].g_last.last``, behind the
                                           even and odd age gates: the branch takes 432 ps of
                                           the high pulse without reconvergence credit,
                                           against 341 ps at release 1.2's worst sink
================ ============ ============ ====================================================

The period arc is the worst path between the block's own registers with the
mode ports free, and stands 2.4 to 3.2 ps above the timer's own minimum
period of the same session at every corner of release 1.4, a residue that
the trace does not explain. Release 1.2's arcs come from
``g_state[1].u_port.mem_address[5]`` and the chip generator's fetch
register. At the top these arcs leave slack of +0.383 ns and +2.988 ns.

The timing trace against release 1.3 (``make recovery-timing-compare``)
disagreed with sign-off by 1.4 to 1.7 ps on the port paths through the
partition at the slow corner. The port budgets refer to the register
nearest the mean clock arrival, and the trace's timer, which reads the
netlist, and sign-off's session, which reads the database, pick registers
1.8 ps apart at that corner (``make recovery-budget-reference``:
``u_crossbar.g_slice[2].u_slice.setting_in_use[24]`` against
``u_crossbar.g_slice[1].u_slice.g_crosspoint[1].setting[14]``), which moves
every budgeted port path by that amount. The check stays failing, as listed.

14 Release 1.6: production test
===============================

Release 1.6 hands off the block's production test: stuck-at patterns with
their coverage, a March C- test of the 20 macros, and their timing, all on
release 1.4's routed netlists, which release 1.5 keeps. No layout,
configuration or limit changes. The patterns are written in STIL, and a
reader that takes only the STIL drives the simulator on the routed
netlists with the kit's cell and macro models. The figures below come from
run 030 (``make dft-*`` in the working build) unless named otherwise.

14.1 Protocol
-------------

``test_mode`` is 1 in every vector. A load shifts all 22 chains together
for 742 cycles with ``scan_en`` at 1 and every clock pulsed, the shorter
chains padded at their scan input, and the unload of a pattern overlaps
the load of the next. A capture sets ``scan_en`` to 0 and pulses one
clock. Sign-off's capture mode times no path between the clocks, so a
stuck-at pattern pulses a single domain and the flops of the other domains
hold. The following table gives the port values of each step, where a
reset pattern drives its port 0 for one cycle and 1 for the next.

=================================== ====== ======= ======= ====================
Ports                               Load   Capture Reset   Unload
=================================== ====== ======= ======= ====================
``test_mode``                       1      1       1       1
``scan_en``                         1      0       0       1
``clk_core``, ``clk_host``,         pulsed one     none    pulsed
``clk_apb``                                pulsed
``rst_core_n``, ``rst_host_n``,     1      1       0, 1    1
``rst_apb_n``
``scan_in[21:0]``                   data   0       0       data
host stream, APB inputs,            0      0       0       0
``epoch_strobe``
``scan_out[21:0]``                  -      -       -       compared
functional outputs                  masked masked  masked  masked
=================================== ====== ======= ======= ====================

In the chip the host stream, APB and ``epoch_strobe`` inputs and the output
channels, ``host_ready`` and the APB outputs face the host-interface and
DAC interface blocks, not tester pins, so the patterns hold those inputs at
0 and never compare those outputs (section 14.8). Each reset port has a
pattern of its own: a load, a cycle with the port at 0 and no clock, a
cycle with it back at 1, and the unload. Only such a pattern shows a
register's reset pin stuck inactive. Outside the memory test every macro's
enable register is loaded with 0, since the macro's output is masked
there, and the generator checks by simulation that every ``A_MEN`` is 0
in every loaded state.

Every vector lasts 40 ns (25 MHz). Inputs change at 0 ns, the clock pulse
rises at 30 ns and falls at 38 ns, and outputs are strobed at 24 ns. An
input therefore changes 10 ns after the previous rising edge at the port,
which is within the 12 ns budget and after the 0 ns minimum from the
clock's mean arrival that sign-off timed for the test-mode inputs, the
reset ports' recovery and removal included (section 5). A scan output is
valid 28 ns after the mean arrival of the edge that launched it, which at
an insertion delay of at most 5.1 ns falls before the strobe.

14.2 Patterns and files
-----------------------

The project's own generator (``dft/generate.py``) fills patterns at
random, targets the faults left with a SAT solver (python-sat, from
PyPI, which publishes development versions only), merges compatible
solutions of one domain into a pattern, and drops patterns that detect
nothing new in reverse order. It runs at a fixed seed and thread count and
merges its workers' results in a fixed order, and two runs give the same
digests (``make dft-generate-repeat``). The memory test is written by
``dft/march.py``. The following table gives the patterns.

======================== ======= ================================ ==========
Set                      Loads   Captures                         Run
======================== ======= ================================ ==========
Chain test               1       none (load and unload only)      run 030
Reset                    3       one reset port each              run 030
Stuck-at, ``clk_core``   1,552   one pulse                        run 030
Stuck-at, ``clk_host``   111     one pulse                        run 030
Stuck-at, ``clk_apb``    18      one pulse                        run 030
March C- (two            5,120   writes one pulse, reads two      run 030
backgrounds)                     pulses of ``clk_core``
======================== ======= ================================ ==========

The following table gives the files that ``make dft-generate dft-memory
dft-stil`` builds from the committed sources. They are hand-off views, and
their digests stand in the run records.

======================================== ==========================================
File                                     Contents
======================================== ==========================================
``build/dft/validate/stuck.stil``        chain test, reset and stuck-at patterns,
                                         with signals, signal groups, timing, the
                                         22 scan chains with every scan cell, and
                                         the load, capture and reset procedures
``build/dft/validate/memory.stil``       the memory test in the same frame
``build/dft/generate/chains.txt``        the chains in scan order
``build/dft/generate/faults.txt``        every collapsed fault with its class,
                                         class size and first detecting pattern
``build/dft/memory/memory_contents.txt`` every macro's contents at the end of the
                                         memory test
======================================== ==========================================

14.3 Stuck-at coverage
----------------------

Single stuck-at faults sit on every connected pin of every logic cell of
the top and of each partition instance, which carries its own faults.
Fill, tap, decap and antenna cells and the macros carry none. Faults are
collapsed by equivalence only, inside a cell where the faulty functions
are equal and along nets with one load. A fault is redundant only where
the solver proves it untestable with the functional ports, ``test_mode``,
``scan_en`` and the reset ports free and the macros open; a fault that is
untestable only because the protocol fixes those ports stays in the
denominator. The chain test classes are structural: every net of a scan
path, the clock network up to the flops' clock pins, the scan-enable tree
stuck at 0 and the reset tree stuck active, where they reach a chain flop.
A flop whose D and scan input carry the same signal shifts with either
value of its scan enable, so its scan enable stuck at 0 is not counted
there; the solver proves those 88 faults redundant.
The following table gives the classes of the block (collapsed faults).

====================================== ========= ========= ==========
Class                                  Collapsed All       Run
====================================== ========= ========= ==========
Detected by a pattern                  263,658   430,817   run 030
Detected by the chain test: scan path  46,270    53,076    run 030
Detected by the chain test: clock tree 27,783    33,392    run 030
Detected by the chain test: scan       13,594    15,876    run 030
enable
Detected by the chain test: reset      13,744    16,171    run 030
Detected by the memory test            6,776     19,220    run 030
Tied (constant inputs)                 8,646     9,181     run 030
Unused (spare cells, open outputs)     2,105     2,636     run 030
Redundant                              437       478       run 030
Untestable under the test constraints  259       301       run 030
Blocked by a macro                     2,516     2,820     run 030
Untested at the functional ports       542       1,668     run 030
Aborted, undetected                    0         0         run 030
Total                                  386,330   585,636   run 030
====================================== ========= ========= ==========

Test coverage is the detected faults over all but the tied, unused and
redundant ones, and fault coverage the detected over all. The following
table gives both by level (collapsed faults). The target is 98% test
coverage for the block and for each level's own faults.

============== ========= ============= ============== ==========
Level          Faults    Test coverage Fault coverage Run
============== ========= ============= ============== ==========
Block          386,330   99.12%        96.25%         run 030
Top's cells    139,270   99.53%        96.07%         run 030
One partition  61,758    98.89%        96.35%         run 030
instance
============== ========= ============= ============== ==========

The four partition instances differ by up to 76 collapsed faults, since
collapsing along the nets that cross a partition's pins depends on the
top's cells there, and each gives 98.89%. ``build/dft/generate/
coverage.rpt`` gives the classes and both coverages by unit. Every group of
more than 100 faults that no pattern detects has a cause, as the following
table gives for the block.

================================= ======= =============================================
Group                             Faults  Cause and the change that would mend it
================================= ======= =============================================
Tie cells at the macros' BIST     2,316   The wrappers tie ``A_BIST_EN`` low, and the
inputs and ``A_DLY`` (blocked by          macro model reads its BIST pins and
a macro)                                  ``A_DLY`` never in that state, so no access
                                          shows a fault there. Mending it takes a BIST
                                          controller at the macros, not a test point.
Functional outputs only           334     Hold cells and buffers between the output
(functional ports)                        registers and the ``dacN_*`` ports (264 in
                                          the crossbar's output stage). The chip's
                                          DAC interface registers test them
                                          (section 14.8).
``scan_en`` at 1 needed           222     The ``SCE`` pins of 202 clock gates stuck
(test constraints)                        at 0, which only shift could show while a
                                          gate's functional enable is 0, and the reset
                                          pins of the 20 macro enable registers stuck
                                          inactive, which are loaded with 0 in every
                                          reset pattern. An observation flop on each
                                          gate's latched enable would mend the first.
Functional inputs or outputs      208     The host stream's input stage (120 in the
(functional ports)                        host ingress) and the APB slave's inputs and
                                          response outputs (section 14.8).
================================= ======= =============================================

The rest of the untested faults fall in groups of at most 100: 200 blocked
by a macro (96 observed only at a macro input, 64 sensitized only by a
known macro output, 40 on clock buffers that reach only the macros' clock
pins), 37 that need ``test_mode`` at 0, and 437 redundant.

14.4 Memory test
----------------

March C- runs over all 256 addresses of all 20 macros at once, as
{⇕(w0); ⇑(r0, w1); ⇑(r1, w0); ⇓(r0, w1); ⇓(r1, w0); ⇕(r0)}, twice: with
the solid background (0 is the all-zero word) and with the alternate one
(0 is 0101...01, 1 its complement), so that coupling between bits of one
word is excited against the victim's state. Each operation is one load of
the registers that drive the macro's pins. A write captures once on
``clk_core``. A read captures twice: at the first edge the macro reads, at
the second the registers behind ``A_DOUT`` take the word, and the unload
compares it. Between the two edges the port registers take their
functional next state, so the generator evaluates every read's next state
with the kit's cell functions and shows that no macro writes at the second
edge and that the output registers are clocked there. For 20 output clock
gates, whose enables come from the sequencer's next state, the fill sets one
register at 1 in each partition (``slot_valid[0]``, ``slot_valid[3]``,
``slot_valid[4]``, ``word0_pending[0]`` and ``word1_pending[0]``). The
following table gives the test.

================================= =============================== ==========
Measured figure                   Value                           Run
================================= =============================== ==========
Loads                             5,120 (2,560 writes, 2,560      run 030
                                  reads)
Test time at 25 MHz               152.3 ms (3,806,720 cycles)     run 030
Compared and masked bits          2,734,080 and 55,951,360        run 030
Reads with no write at the second 2,560 of 2,560                  run 030
edge
Cells reached                     260,096 of 262,144              run 030
================================= =============================== ==========

The trajectory stepper registers ``word1_in[61:0]`` only, so bits 63 and 62
of path-state word 1 reach no register. The test cannot read those columns,
and their faults stay untested. The following table lists them with the
observation point that would reach them, a change for a later release.

====================================== =================== ======= =============================
Macro                                  Columns             Cells   Observation point
====================================== =================== ======= =============================
``u_groupN/g_state[1].u_sram.u_macro`` ``A_DOUT[63]`` and  512     a scan flop on each column's
(N = 0 to 3)                           ``A_DOUT[62]``      each    ``A_DOUT``
====================================== =================== ======= =============================

A fault at a macro pin, or on a net between a macro and its registers,
counts as detected only where the memory test's simulation through a model
of the macro shows a compared bit differ (``dft/macro_faults.py``). Of
24,684 such faults 22,044 are detected. Those left are the ``scan_en``
inputs of the ``A_MEN`` gates stuck at 0 (20), faults that hold ``A_MEN``
or ``A_REN`` at 1, which no capture of the test shows (224), ``A_DIN[63:62]``
of word 1 (80), and the tie cells above (2,316).

14.5 Timing of the scan_en and test_mode trees
----------------------------------------------

Case analysis fixes ``scan_en`` and ``test_mode`` in every mode of
sign-off, so their own trees are timed by the project (``make
dft-scan-timing``): flat across both levels on the layouts' parasitics,
from the ports with the 12 ns budget and 0 ns minimum on each test clock,
setup at the slow corner with the aging derate against the 40 ns period,
hold at the fast corner. The partitions' ``test_mode`` pins reach only an
input antenna diode, so the check times them to the pin with a bound of
one period. The following table gives the worst pin of each group.

=================================== ========= ================== ================ ==========
Endpoints                           Count     Setup, slow        Hold, fast       Run
=================================== ========= ================== ================ ==========
Flop ``SCE``                        11,462    +16.468 ns         +0.042 ns        run 030
Clock gate ``SCE``                  203       +17.155 ns         +0.887 ns        run 030
Macro ``A_MEN`` through its gate    20        +17.470 ns         +0.648 ns        run 030
Flop ``RESET_B`` from ``test_mode`` 8,546     +20.026 ns         +0.319 ns        run 030
Clock gate ``GATE`` from            21        +20.341 ns         +0.528 ns        run 030
``test_mode``
Partition ``test_mode`` pins        4         +25.163 ns         +0.515 ns        run 030
=================================== ========= ================== ================ ==========

The worst hold, +0.042 ns, is at
``u_host_ingress.u_scheduler.g_port[1].data[49]``.

14.6 Validation
---------------

The STIL reader (``dft/stil_read.py``) takes only the STIL files and
writes the vectors, scan cells and expected values that the testbench
(``tb/dft/``) applies to release 1.4's routed top with four copies of its
routed partition, the kit's cell models and the macros' behavioural
models. A serial run shifts every cycle through the scan ports with the
STIL timing. A parallel run sets every flop's state directly: a driver
bound into each scan flop's internal data net is enabled for one shift
pulse, and the unload reads every flop's output. Parallel loads bypass the
scan paths, which the serial chain test covers. The serial runs take the
chain test, the three reset patterns, the first four stuck-at patterns and
every pattern whose number is a multiple of 100, and the memory test's
elements M0 and M1 of the solid background over addresses 0 to 3. The
other stuck-at patterns and the whole memory test load in parallel, and
the memory run ends by comparing every macro's contents with the expected
ones. Every expected bit is compared, and masked bits are counted. The
following table gives the runs of ``make dft-validate`` at eight
simulations side by side.

================ ======== ======== ========== ========== ========== ========
Run              Mode     Patterns Compared   Masked     Mismatches Time
================ ======== ======== ========== ========== ========== ========
Stuck-at, serial serial   24       267,358    7,730      0          11 s
Stuck-at, half a parallel 831      9,176,002  348,920    0          87 s
Stuck-at, half b parallel 830      9,135,358  378,102    0          88 s
Memory, serial   serial   12       4,272      133,272    0          4 s
Memory, whole    parallel 5,120    2,734,080  55,951,360 0          288 s
================ ======== ======== ========== ========== ========== ========

The memory run finds the contents of all 20 macros equal to the expected
ones. Each check is seen to fail (``make dft-validate-selftest``). The
reader refuses four broken STIL files and the writer a short load, and one
inverted expected bit fails both a serial and a parallel run at its
pattern, chain and cell. The following table gives the failing cases, each in a
copy of the netlist or of the kit's macro model, run with the same reader
and bench.

=========================================== ======= ===================================
Case                                        Runs    Result
=========================================== ======= ===================================
Stuck-at faults the generator calls         70      every run fails, at the generator's
detected by a pattern                               first detecting pattern
Faults detected by a reset pattern          10      every run fails
Faults of the chain test classes (scan      24      every run fails in the serial
path, clock tree, scan enable, reset)               chain test or the patterns
Faults detected by the memory test          8       every run fails; the two ``A_BM``
                                                    ties fail at pattern 256, where the
                                                    bench reads the never-written bit
                                                    as unknown
A redundant fault                           1       passes, and the judge fails it
Macro model: stuck cell, transition,        6       every class fails (first at
coupling inside a word, coupling between            patterns 330, 1,168, 3,508, 802,
words, two addresses joined, stuck                  522 and 768); coupling inside a
output bit                                          word only in the alternate
                                                    background
Macro model: stuck output bit at            1       passes, reported as an untested
``A_DOUT[63]`` of ``u_group3/g_state[1]``           column
The kit's macro model                       1       passes, contents equal
=========================================== ======= ===================================

The 112 planted stuck-at faults cover all five levels and 58 units. Each
run stops at its first mismatch and takes 1.4 to 62 s, 384 s in all at
eight runs side by side.

14.7 Test time
--------------

At 25 MHz the stuck-at set (1,685 loads) takes 50.1 ms (1,252,699 cycles)
and the memory test 152.3 ms, 202.4 ms in all.

14.8 Registers of the chip for the boundary
-------------------------------------------

The faults that only the functional ports could show form their own class
(542 collapsed faults at the top, none in the partitions). The chip tests
them from its own chains, so the following registers of the neighbouring
blocks must be scan flops on the chip's chains, clocked as the table gives.

=============================== ========= =============================================
Registers of the chip           Clock     Faults they cover
=============================== ========= =============================================
Host-interface registers that   clk_host  the host stream's input stage
drive ``host_valid`` and
``host_data``, and the one that
takes ``host_ready``
APB master registers that drive clk_apb   the APB slave's inputs and its response
``apb_psel``, ``apb_penable``,            outputs
``apb_pwrite``, ``apb_paddr``,
``apb_pwdata``, and those that
take ``apb_prdata``,
``apb_pready``, ``apb_pslverr``
The register that drives        clk_core  the epoch input register's D path
``epoch_strobe``
DAC interface registers that    clk_core  the hold cells and buffers before the
take ``dacN_i``, ``dacN_q``,              output ports
``dacN_frame``
=============================== ========= =============================================

The capture runs at 25 MHz, so the patterns test stuck-at faults only. A
transition-delay test is not offered.

15 What was not checked
=======================

The following table lists what the checks left out, or cover only
through a model or one corner.

============================== ==============================================================
Item                           Limit of the check
============================== ==============================================================
Partitions in the top          The top's DRC and LVS see the partitions as black boxes,
                               each of which passed its own run. The top's timing and power
                               see them through their views and sign-off figures.
Memories                       Timing and power through the memories rest on the kit's
                               Liberty views, and the fast corner on the -55 C view. Repair
                               kept 0.1 ns more hold margin at their clock pins for that
                               reason. DRC and LVS see them as black boxes. A figure
                               through a memory is an estimate in that sense.
Power                          Every corner in func, shift and capture, without glitch
                               power, and func at the six service loads (section 13.4). Shift activity covers 1,000 cycles of random scan
                               data; capture keeps the workload's toggles per cycle and
                               was not simulated.
Static drop                    At the typical workload (sign-off), the worst power case
                               (current-density check) and the six service loads at the
                               fast corner (section 13.5), with each supply pin shape held
                               ideal over its length. The drop along the TopMetal2 straps
                               (section 3.2) is the chip's. No dynamic drop was run.
Current density                Every supply segment, via and macro pin at the worst power
                               case and at the six service loads with each partition
                               instance's own activity, clock segments at every corner and
                               every signal net at every corner (section 13.5), against
                               the kit's figures carried to 15 years at 125 C by an
                               assumed exponent (2) and activation energy (0.9 eV).
                               Cell-internal wiring was not checked; Metal1 pin stubs are
                               judged at the 0.16 um minimum width. A signal net's
                               resistors are all judged at the narrowest layer the net
                               uses, since the extraction gives no layer per resistor. The
                               clock check counts one direction of each net's average
                               current, the signal check both.
Clock, other corners           Flat insertion delay and skew were measured at the slow
                               corner only. Clock pin transition was checked at the typical
                               corner only.
Clock trunk                    The trunk report checks the layer and width of every trunk
                               segment. It accepts Metal3 pieces of at most 0.24 um at via
                               landings, at the far end of each spine and under each
                               partition's trunk buffer. The sign-off routing check held
                               the trunk nets to the spacing of the technology LEF, not to
                               the double spacing of their rule.
Liberty views                  Compared per boundary pin with flat timing on sign-off's
                               extraction in every mode and corner (section 4.4). Sign-off of
                               the top reads the flow's partition views, which are up to
                               32 ps optimistic against that reference; the flat check covers
                               those paths.
Test patterns                  Stuck-at patterns only, on release 1.4's routed netlists with
                               zero-delay cell models; the chain test classes are
                               structural, and faults that hold ``A_MEN`` at 1 are not
                               simulated through shift (section 14). The 2,048 cells of
                               ``A_DOUT[63:62]`` of word 1 and the macros' BIST inputs are
                               untested. No transition-delay test.
Scan order                     The shift simulation does not detect two flops that trade
                               places in a chain. Equivalence was proved with ``scan_en``
                               at 0 only.
Equivalence with the RTL       Both routed netlists were proved equal to the RTL with
                               ``scan_en`` at 0 (partitions as boxes at the top). Shift mode
                               rests on the scan shift simulation.
Crossings                      Checked for structure only. Gray coding, pulse widths and
                               data stability rest on the testbench, and the shift mode was
                               not searched.
Metal fill                     Sign-off's extraction leaves the fill out, so its timing
                               figures are those of the layouts without fill. The fill's
                               cost was measured in the flow's extraction (at most 48 ps of
                               setup, 10 ps of hold). The kit's extra DRC rules ran at both
                               levels in the whole sign-off runs (run 018).
Chip level                     No timing, drop or antenna check with the chip's neighbours,
                               grid or parasitics was run.
Release 1.2 timing             Slack falls of more than 10 ps against release 1.1 beside the
                               ECO's new wires are put down to coupling and were not traced
                               path by path (run 019). The switch of ``scan_en`` from shift to
                               capture at the new gates is not timed, as at the scan flops.
Release 1.3 timing             Each slack fall of more than 10 ps against release 1.2 is
                               traced to a changed net on its path, with the project's own
                               timer, which now reads the cell Liberty that sign-off reads
                               and agrees with sign-off's slack within 0.002 ps on every
                               traced path (section 12.6); any changed net on the path counts
                               as the cause, and the size of its change is listed, not
                               judged (run 021).
Release 1.3 OR of bit 8        An XOR spare serves as the OR, which holds only because the old
                               data net is 0 whenever the term is 1. The stage shows that over
                               the access logic's inputs with the data net's other inputs
                               free, and the equivalence proof with the patched RTL covers it.
Release 1.4 interface          The partition's tree-path arcs, port-register arrivals, pin
                               capacitance and hold arcs are outside the bounds against
                               release 1.2's views (section 12.3); flat timing between the
                               levels on the frozen top covers the paths across the pins.
Release 1.4 proof              The proof from reset holds with ``scan_en`` and ``test_mode``
                               at 0, with reset in the first cycle only and both designs'
                               macro outputs starting equal; the memory ports' own access
                               checks are left out, since its inputs are free. The
                               register-by-register comparison with release 1.3's RTL cannot
                               pair the regrouped registers and is not made.
Release 1.4 bench checkers     The assertions of every skip and stopped register run on the
                               RTL only, in the project's bench targets, not in sign-off's
                               bench, which allows no bound checker. No run shows that a host
                               write of the schedule ends the held words.
Release 1.4 workload           The sustained workload runs frames in 29% of its cycles, the
                               rest host loading, so gates that close when no slot is in
                               flight save more in it than in continuous running (run 023).
                               Sign-off's memory power evaluates the macros' ``when``
                               states as independent duties, about a third of the macro
                               Liberty's energy on that workload (section 13.3).
Service loads                  Six loads of 68 steady frames each, all at one seed and
                               from one model; no second-order step, message or schedule
                               write, segment swap or APB transfer falls in the window, and
                               the host writes one path-state word a partition a frame.
                               Crossbar nets that are unknown for the window's first 17 to
                               23 cycles lose those transitions. The gate-level runs use
                               release 1.4's bench patch, not the unpatched testbench,
                               which fails on REVISION 0x14. The macros' pins other than
                               the clock keep the timer's figure, and their clock-pin
                               energy is a scalar in the Liberty, so slew and load do not
                               enter it. Shift and capture were not priced at the service
                               load.
Release 1.5 traces             The partition view's minimum_period stands 2.4 to 3.2 ps
                               above the timer's own minimum period of the same session,
                               unexplained (section 13.6). The timing trace's 1.4 to 1.7 ps
                               against sign-off is explained by the budget reference, and
                               ``make recovery-timing-compare`` still fails on it.
============================== ==============================================================
