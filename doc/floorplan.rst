.. ===========================================================================
.. floorplan.rst : floorplans, power grids and scan chains
.. ===========================================================================

=====================================
Fayette-BSG floorplan
=====================================

1 Partition outline
===================

The partition ``beacon_group`` holds three 256x64 path-state macros and
two 256x32 macros in three rows. Between the rows lie two logic bands
across the west part of the core, and an open region takes the east part.
Data enters on the west edge, passes through the units of the slot
pipeline and leaves as partial sums on the east edge (Fayette-BSG
specification, sections 3.2 and 4).

The core is about 2:1 at the specification's starting utilization of
52%. The floorplan script sums the area of the macros and of the
synthesized cells over the netlist's instances, so no area is typed in.
The core area is that sum divided by 0.52. Its height is rounded to
whole rows at 2:1, and the width then to whole sites:

    A = (378,518.6 um2 + A_cells) / 0.52

    H = round(sqrt(A / 2) / 3.78) x 3.78 um

    W = ceil(A / H / 0.48) x 0.48 um

Scan flops and repair buffers come later and are not counted. The
following table gives the outline at the plan's cell estimate and at the
present netlist, which run 013 placed and routed.

=================================== ====================== ======================
Figure                              Plan estimate          Present netlist
=================================== ====================== ======================
Synthesized cell area               360,000 um2            169,391 um2
Core                                1,685.28 x 842.94 um   1,452.00 x 725.76 um
Sites by rows                       3,511 by 223           3,025 by 192
Aspect ratio                        2.00                   2.00
Utilization at the floorplan        51.99%                 51.99%
South and north logic bands         204.10 and 200.32 um   143.62 and 143.62 um
=================================== ====================== ======================

Two 256x64 macros side by side need 2 x 784.48 + 40 = 1,608.96 um, more
than the present core is wide. A row therefore holds one 256x64 macro and
at most one 256x32 macro (784.48 + 40 + 416.64 = 1,241.12 um), and the
three 256x64 macros stand in three rows.

The die is the core with a margin of one row height (3.78 um) above and
below and 3.84 um (8 sites) on each side, which gives 1,459.68 x
733.32 um (1,070,413 um2) against the die-area goal of 1,080,000 um2 in
the partition's limits. The margin keeps the rails and the macro straps
off the die edge, so only the TopMetal1 straps become supply pins.

2 Macro placement
=================

Every macro pin lies on its bottom edge (Metal2). Each 256x64 macro is
flush with the west core edge, and each 256x32 macro with the east edge of
the north or south row. The following table gives the macros of the
present floorplan, north to south.

====== ============================ ============ ===================== ==============
Row    Macro                        Orientation  Lower-left corner     Pins face
====== ============================ ============ ===================== ==============
North  path-state word 0 (256x64)   R0 (N)       3.84, 608.58 um       north band
North  message (256x32)             R0 (N)       1,039.20, 608.58 um   open region
Middle path-state word 1 (256x64)   R0 (N)       3.84, 306.18 um       south band
South  path-state word 2 (256x64)   MX (FS)      3.84, 3.78 um         south band
South  schedule (256x32)            MX (FS)      1,039.20, 3.78 um     open region
====== ============================ ============ ===================== ==============

The message macro stands in the north row because its address comes from
the code phase held in word 0. The phase step of word 1 takes the phase
acceleration held in word 2, so the middle macro is left unmirrored and
faces the south band together with word 2. The schedule macro takes the
east end of the south row. The open region is 647.52 um wide, from the
halo of the 256x64 macros to the east edge.

The south row is flush with the south core edge. A 256x64 macro is
118.78 um tall, which is not a whole number of rows, so the north row
stands one row lower than flush and ends 2.18 um below the north core
edge. The middle macro is centred in height to within one row. Every
macro origin lies on the row grid in y and on the Metal2 tracks in x, so
that legalization never moves a macro.

Each macro has a 20 um keep-out. Rows are cut around the macros with that
halo, and row pieces narrower than one supply strap pitch (75.6 um) are
removed, because no strap would reach them. The script finds each macro by
an instance pattern in the partition's settings. It stops if a pattern
matches no macro or several, if a macro is in no row or in two, or if a
row leaves less than two halos between its macros.

The middle macro's obstructions cover Metal1 to Metal4, so north-south
wires of the west part go round its east end, and Metal5 stays open over
it for the clock trunk. The 3.84 um strip between the die's west edge and
the middle macro carries a routing blockage on Metal1 to Metal4 over the
macro's height. Global routing had used that strip as a short way from
band to band and put eight wires into its seven tracks (run 013).

3 Pins and clock trunk
======================

Inputs lie on the west edge, half of them in each logic band, and
outputs on the east edge between the halos of the two 256x32 macros. No
input other than the clock faces the middle macro, so no input wire has
to go round it. The inputs are split in the order of the netlist's
ports. The clock pin ``clk_core`` is placed on Metal5 at the middle of the
west edge. The other pins lie on Metal3, and the pin placer orders them
within their regions for wire length. The following table gives the pins
of the present floorplan.

================ ======= ===== ================================ ===================
Edge             Layer   Pins  Ports                            Region (y)
================ ======= ===== ================================ ===================
West             Metal5  1     clk_core                         364.98 um
West, south band Metal3  42    frame_start, frame_swap,         142.56 to 286.18 um
                               hw_addr, first part of hw_data
West, north band Metal3  43    rest of hw_data, hw_target,      444.96 to 588.58 um
                               hw_valid, rst_core_n, scan_en,
                               test_mode, scan_in[3:0]
East             Metal3  165   psum_valid, psum_data[159:0],    142.56 to 588.58 um
                               scan_out[3:0]
================ ======= ===== ================================ ===================

The regions give a mean pitch of 3.4 um on the west edge and 2.7 um (about
six Metal3 tracks) on the east edge.

The clock pin lies in the 8 um gap between two Metal5 supply straps of the
middle macro (section 4.1), the gap nearest the macro's centre line, and
on the 0.42 um track grid. The trunk runs east from it on Metal5 over the
macro, in that gap, to an ``sg13g2_buf_16`` just east of the macro's halo
(x = 809.76 um), which drives the tap of the clock tree. The trunk is
about 810 um long. No cell can stand over the macro, so while the
partition stands alone all of that metal reaches one gate and breaks the
antenna ratio. An ``sg13g2_antennanp`` beside the buffer's input
discharges it. The trunk net carries a rule of double width and spacing
(0.40 um on Metal5), and detailed routing treats it as at the top
(section 12.4). The trunk stage stops if the pin does not face the middle
macro, if the trunk's track lies within the rule's spacing of a supply
strap, or if no row runs at the trunk's height east of the macro.

4 Power grid
============

4.1 Structure
-------------

The partition grid has three layers of its own. The following table
gives them.

============= ============ ========= ========= =============================
Layer         Direction    Width     Pitch     Purpose
============= ============ ========= ========= =============================
Metal1        horizontal   0.44 um   3.78 um   cell rails
Metal5        horizontal   2.0 um    20.0 um   straps over the macros
TopMetal1     vertical     4.0 um    75.6 um   straps and supply pins
============= ============ ========= ========= =============================

VDD and VSS straps alternate at half the pitch. The rails join the
TopMetal1 straps through via stacks. Over every macro of the three rows,
Metal5 straps cross the macro's Metal4 supply pins (``VDD!``,
``VDDARRAY!`` and ``VSS!``) and join the TopMetal1 straps above them.
``VDDARRAY!`` is connected to VDD. The Metal5 straps leave gaps of 8 um,
and the clock trunk runs in one of them over the middle macro. The
TopMetal1 straps are the partition's only supply pins, and the top joins
them from TopMetal2.

4.2 Static drop
---------------

The partition holds 2% of the 3% static drop that the specification
allows, which is 24 mV at 1.2 V. The sizing assumes 60 mW in the
partition, more than four times the 13.2 mW of run 013. Over the rows of
the present core, 0.571 mm2 once they are cut around the macros, this is a
current density of 0.088 A/mm2, so a VDD rail, which feeds one row height
of cells, carries 0.33 uA per um. The rail resistance is 0.135 / 0.44 =
0.31 ohm/um, and a rail fed by straps of its net 75.6 um apart drops at
most

    0.33 uA/um x 0.31 ohm/um x 75.6^2 / 8 = 0.07 mV.

A TopMetal1 strap collects 6.6 uA per um of its length from a 75.6 um
wide stripe of rows and is fed by a TopMetal2 strap of the top every
75.6 um, so its own drop is about 0.025 mV. The drop in the partition is
therefore set by the vias and the top's feed, not by the rails. Run 013
gives a static drop of 0.046%. The strap pitch was chosen for the
routing tracks that the via stacks under the straps take (about 11% of
the vertical tracks) and to give each macro at least five Metal5 straps
of each net. Current density is far below the limits of the technology
(1 mA/um on Metal1, 15 mA/um on TopMetal1).

5 Scan chains
=============

Every flop is replaced by ``sg13g2_sdfrbp_1`` after the floorplan and
before the power grid, because the layout tool's own scan replacement
crashes on this kit once the grid exists. The script rebuilds each flop
under its own name and ties its scan input to its own output until the
chains are stitched. Clock gates
are ``sg13g2_slgcp_1`` with the test enable on ``scan_en``, and the stage
stops on any ``sg13g2_lgcp_1`` or any flop that it cannot replace.

The chains are stitched after a first global placement, by location. The
flops of each clock domain are split into horizontal bands of equal count,
one band a chain, and each band is walked in 20 um columns from west to
east, up one column and down the next. A chain never ends on a
synchronizer's first stage (the ``stage1`` register of the synchronizer
wrappers). The following table gives the chains of each level.

============= ================= ============ ==============================
Level         Clock             Chains       Ports
============= ================= ============ ==============================
beacon_group  clk_core          4            scan_in[3:0], scan_out[3:0]
fayette_core  clk_core          4            scan_in[19:16], scan_out[19:16]
fayette_core  clk_host          1            scan_in[20], scan_out[20]
fayette_core  clk_apb           1            scan_in[21], scan_out[21]
============= ================= ============ ==============================

The top's scan ports that the partitions do not use are taken in order,
so the clock order of the settings gives the port of each chain. The
present partition has 1,946 flops, so its chains hold 486 and 487. The
present top has 2,966 flops on ``clk_core``, in chains of 741 and 742, 573
on ``clk_host`` and 71 on ``clk_apb``. Every chain is under the limit of
1,000. After stitching, ``scan_en`` is buffered into a tree by design-rule
repair, and the stage stops if the port still drives more than 16 pins or
if any scan enable does not reach ``scan_en``.

The sign-off command does not trace scan chains, so each placed level is
also checked by a shift simulation (``make scan-shift-beacon_group`` and
``make scan-shift-fayette_core``). The netlist of the detailed placement
runs in the four-state simulator with the kit's cell and memory models.
``scan_en`` and ``test_mode`` are held at 1, the resets are released and
every clock port runs at 40 ns, in phase. All chains shift at once. A
single 1 is shifted in after every chain has been filled with 0, and a
single 0 after every chain has been filled with 1. From the moment the
first input bit can reach it, each ``scan_out`` is compared in every
cycle with its ``scan_in`` delayed by the chain's length from the stitch
report. A chain passes only if no cycle differs, so a cut chain, a flop
too many or too few, an inversion, an unknown value or a clock gate that
blocks the clock in shift mode fails it. Two flops that trade places in a
chain keep its length and are not detected. The top runs with the
partition's placed netlist in all four instances, so chains 0 to 15 are
checked end to end through the partitions. ``make scan-shift-selftest``
ties the scan input of the first flop of chain 1 low and bypasses the last
flop of chain 2 in a copy of the partition's netlist, and expects exactly
these two chains to fail.

The following table gives the results of run 010, on the two-row
partition, which had the same 1,946 flops as the present one.

============= ====== =========================== ============ ======
Level         Chains Lengths (flops)             Shift cycles Result
============= ====== =========================== ============ ======
beacon_group  4      486, 487                    1,982        pass
fayette_core  22     486, 487 (chains 0 to 15),  3,002        pass
                     741, 742, 573, 71
============= ====== =========================== ============ ======

6 Placement
===========

The tracks of Metal1 to Metal5 lie on the cell grid, at 0.48 um in x and 0.42 um in y.
Signals are routed on Metal2 to Metal5 (Metal1 holds the cell pins and
rails), and the global router reduces the tracks of Metal2 by 65%, Metal3
by 50% and Metal4 and Metal5 by 15%. Global placement is timing-driven
with the functional constraints of each level and routability-driven,
at a target density of 0.60. Timing at placement is taken at the slow
corner with the 10% derate and the clock uncertainty of the constraints,
and with ideal clocks.

The order of the units follows from the pins and the macro rows, not from
fences. The stepping logic of each path-state word lies in the band that
its macro's pins face, and the units after it fill the open region towards
the east edge. The placement report lists the mean position of each unit.
In the present placement the stepper lies in the west bands, the
sequencer at the middle macro's east end, the interpolator, rotator, chip
generator and gain stage in the open region, and the accumulators at the
east edge. North-south wires of the west part go round the middle macro's
east end, which made the routed wire 11% longer than in the two-row
outline (run 013). Fences were tried and rejected, because a fence keeps
every cell outside its group out of its area, and the unnamed cells of a
flat netlist then have no room.

7 Top floorplan
===============

The top ``fayette_core`` places the four partitions as blocks in one
column, all unmirrored, ``u_group0`` at the south and ``u_group3`` at the
north. A west strip holds the host ingress, the register file, epoch
timing, the reset synchronizers and the host write distribution. An east
strip holds the crossbar slices, each beside its partition, and the
output stage.

The column sets the die height, so the strips can only grow in width. The
script sums the cell area of each strip by query, with every flop counted
as the scan flop that replaces it. Each strip is made as wide as its own
cells need to fill 52% of it, and never narrower than the floor that the
top's settings give it. The floors come from global routing, because buses
run along both strips. The four write paths (76 wires each) run north and
south from the host ingress in the west strip. The running sums pass north
in the east strip, which also takes the partitions' 660 outputs and the
132 output wires. Repair puts the hold buffers of most of the 660
``psum_data`` paths there as well, because the slices' registers are
clocked about 0.3 ns after the partitions' output registers at the fast
corner (run 014). With the present netlists the cells alone would give
strips of 66.42 um and 209.35 um, so both strips are set by their floors.
The following table derives the die from the partition's abstract, whose
size the script reads.

======================== ================================= ===================
Figure                   Rule                              Present (run 014)
======================== ================================= ===================
Partition (die)          read from the abstract            1,459.68 x
                                                           733.32 um
Channel                  35 um, down to the Metal3 track   34.86 um
                         grid (83 x 0.42 um)
West cell area           by query, flops as scan flops     104,930 um2
East cell area           by query, flops as scan flops     330,718 um2
West strip               west cells at 52%, at least       145.60 um
                         145 um, up to whole sites
East strip               east cells at 52%, at least       216.16 um
                         216 um, up to whole sites
Gap, strip to partition  20 um                             20 um
Core margin              20 um, up to whole sites and rows 20.16 x 22.68 um
Die                      margins, strips, gaps, column     1,901.76 x
                                                           3,084.48 um
======================== ================================= ===================

The die is 5.866 mm2, within the top's die-area goal of 5.9 mm2. Strips
from their cells alone would give 1,816.80 x 3,084.48 um (5.604 mm2).

The floors were found by global routing of the placed top with the
partition of run 013. With both strips at 45% of their cells the vertical
demand beside the host ingress reached 1.35 times the tracks. The
following table gives the trials of run 014, each with the edges over the
reduced capacity after the repair on the global routes, which is the
figure before detailed routing. Every such edge had free tracks.

============ ============ ============ ========== =========================
West strip   East strip   Core margin  Die        Edges over capacity
============ ============ ============ ========== =========================
76.96 um     242.56 um    20 um        5.736 mm2  3,360
125.44 um    209.92 um    20 um        5.784 mm2  160
145.60 um    216.16 um    20 um        5.866 mm2  12 and 23
150.40 um    226.24 um    10 um        5.807 mm2  96
160.48 um    236.32 um    10 um        5.868 mm2  37 and 227
150.40 um    216.16 um    20 um        5.881 mm2  166
============ ============ ============ ========== =========================

Where two figures are given, they come from two placements of the same
floorplan. The count moved between tens and hundreds at the same widths,
so the widths were not swept further. The 145 west pins fan in through the core margin, which is
therefore kept at 20 um. The present layout has the strips of the third
row, and its global route leaves 12 edges, each one track over (section
12.4). Strips as wide as the die-area goal allows do not take the count
to zero.

The channels lie on the track grid so that the partitions' pins stay on
the top's tracks. Rows are removed over the partitions and within a halo
of 10 um above and below each partition and 20 um to each side. The top's
cells therefore stand in the strips and in a band of three rows (11.34 um)
along the middle of each channel. A wire that crosses the column from
strip to strip is about 1.5 mm long, and repair puts its repeaters in the
band. The top's inputs are on the west edge with ``host_ready`` and the
APB outputs, which the specification places there, and the output
channels and scan outputs are on the east edge. The output channels lie
beside the last slice and the output stage.

Global placement keeps every cell in a fence. Synthesis keeps the
hierarchy of the crossbar's units, so their cells carry the path of their
unit, and every cell that is not under ``u_crossbar`` goes to the west
fence, which is the whole west strip. Each east fence spans the strip, and
the strip's height is shared out in proportion to their cells, so every
slice lies beside its partition and the output stage at the north end.
The following table gives the fences of the present floorplan (run 014),
south to north.

================= ===================================== ===================== ============
Fence             Cells                                 Rows (y, um)          Area (um2)
================= ===================================== ===================== ============
west              every cell outside ``u_crossbar``     whole west strip      104,930
slice 0           ``g_slice[0].u_slice``,               22.68 to 721.98       76,089
                  ``valid_delay``
slice 1           ``g_slice[1].u_slice``, the rest of   721.98 to 1,466.64    81,055
                  ``u_crossbar``
slice 2           ``g_slice[2].u_slice``                1,466.64 to 2,207.52  80,623
slice 3           ``g_slice[3].u_slice``                2,207.52 to 2,925.72  77,963
output stage      ``u_output``                          2,925.72 to 3,061.80  14,989
================= ===================================== ===================== ============

The fences are released as soon as global placement ends. Buffers that a
step adds belong to no fence, and legalization would move them out of the
fenced strips, hundreds of microns from their loads. For the same reason
global placement adds no buffers of its own at the top, and repair after
it does all the buffering.

The top grid has Metal1 rails on every row and TopMetal1 straps in the
strips and the channels, and TopMetal2 straps of 6 um at a pitch of
109.74 um over the whole die, which are the top's supply pins. The
partitions stand 768.18 um apart, seven strap pitches, so the straps cross
every partition at the same places (section 15). None of those places
lies in a channel, so each channel has a ``VSS`` and a ``VDD`` strap of
its own, 6 um wide, across the whole core, 6 um apart about the channel's
middle line; the kit asks 5 um beside a TopMetal2 line wider than 5 um
over a run of more than 50 um (SG13G2 layout rules, TM2.bR), and the
nearest strap above a partition stands 6.54 um from them. A macro grid
on each partition has only a connection from its TopMetal1 pins to the
TopMetal2 straps.

8 Wires across the column
=========================

The partition column separates the two strips, so every signal between
them runs through a channel. The following table lists them.

================================ =========== =========== ===================
Signal                           Direction   Wires       Source
================================ =========== =========== ===================
clk_core branch                  west-east   1           clock root
rst_core synchronized            west-east   1           core reset
                                                         synchronizer
scan_en                          west-east   1           port
xp_valid, xp_write, xp_group,    west-east   22          register file
xp_channel, xp_wdata
xp_read_data                     east-west   16          crossbar registers
Top clk_core chains              west-east   4           scan chains 16 to 19
Total                                        45          under 80
================================ =========== =========== ===================

Frame timing does not cross, because slice 0 registers the ``psum_valid``
of ``u_group0`` beside it, and the term marks pass north with the running
sums. The plan puts every crossing into the middle channel, level with
the clock root. Placement chooses the channel instead, since each channel
has 83 horizontal tracks on each of Metal3 and Metal5 and the 45 wires fit
on one layer of any of them. In the placement of run 004 the register file
lay at the south end of the west strip, so the crosspoint bus crossed
between ``u_group0`` and ``u_group1``, where 147 of the 164 repeaters in
the channels stood. The clock branch is a trunk net of double width on
Metal4 and Metal5, like the other clock trunks (section 12.1).

9 Stages and checks
===================

The flow is a sequence of stages, each of which reads the database of the
stage before it and writes its own database and DEF. A stage that changes
is run again with every stage after it. The following table lists the
stages.

===== ============== =========================================================
Stage Name           Work
===== ============== =========================================================
1     floorplan      outline, tracks, macros or partitions, rows, fences, pins
2     scan_swap      every flop replaced by the scan flop
3     grid           power grid and its connectivity check
4     early_place    global placement that orders the chains
5     scan_stitch    chains stitched by location
6     global_place   timing-driven global placement, then fences released
7     resize         port buffers, design-rule repair, scan enable tree
8     detail_place   legal placement, checks and figures
===== ============== =========================================================

A stage stops with an error on any of the following: a warning while the
constraints are read (a constraint that matches nothing), an endpoint that
no constraint times, an unclocked register or one with two clocks, a
macro outside the core, off the manufacturing grid or overlapping another,
a supply pin left unconnected or a grid that ``check_power_grid`` finds
broken, and an illegal or incomplete placement. An endpoint that only a
path delay bounds, such as a reset port into a synchronizer, counts as
timed.

The floorplan check reads the placed DEF, the LEF views and the flow's
settings, and prints one line for each of the following checks. It fails
on any unparsed or missing input.

============== ===============================================================
Check          Target
============== ===============================================================
utilization    partition: 52% +/- 1 point at the floorplan, at most 62%
               placed; top: at most 70% of the rows in the strips
aspect         partition: core 1.8:1 to 2.2:1 and wider than tall
macro_rows     partition: three rows, every macro in exactly one, on the
               row grid and the Metal2 tracks; north row R0 within one row
               of the north edge, middle row in its set orientation within
               one row of the core's middle, south row MX flush with the
               south edge; first macro of a row flush west, last of two
               flush east, two halos apart
partitions     top: the four partitions in one column, unmirrored, 35 um
               channels
keepouts       no cell within the halo of a macro or partition
pin_sides      inputs west, outputs east, clock within 10 um of mid-west;
               partition: clock facing the middle macro and no other west
               pin between its halo lines
layers         signals on Metal1 to Metal5, supply pins on TopMetal1
               (partition) or TopMetal2 (top)
scan           every flop a scan flop, no ``sg13g2_lgcp_1``, clock gates
               enabled from ``scan_en``, chains stitched from each
               ``scan_in`` to its ``scan_out``, one clock a chain, at most
               1,000 flops a chain, no chain ending on a synchronizer
============== ===============================================================

Each case in ``tests/cases/floorplan`` must fail the check that it names.
One of them has the two-row outline of runs 007 and 010, which fails
``aspect``::

    FAIL aspect         core 1720.32 x 616.14 um is 2.79:1, outside 1.8 to 2.2

10 Figures at placement
=======================

The following table gives the figures after detailed placement, at the
slow corner with the 10% derate and the setup uncertainty of the
constraints, and with ideal clocks. They are those of run 003 for the
partition, on the two-row outline at ``INTERP_SPAN`` 4, and of run 004 for
the top, on its first floorplan. No run record gives these figures for
the present layouts. The top's figures rest on the partition's abstract
and timing view written at placement, so they are estimates.

============================== ================ ==================
Figure                         beacon_group     fayette_core
============================== ================ ==================
Synthesized cells              9,364            23,102
Placed cells                   11,927           26,414
Utilization                    57.41% of core   44.75% of the rows
Worst setup slack              +0.616 ns        +0.664 ns
Setup TNS                      0 ns             0 ns
Slew and load violations       none             none
Scan chains                    4 (475, 476)     6 (69 to 742)
Scan enable tree               319 cells        645 cells
============================== ================ ==================

Both levels met timing at placement in these runs. The top's worst path
lay inside slice 3, from a field select through the gain shift and the
four-term adder to the local sum. Each slice selects its I or Q fields
with registers of its own, one a satellite, so no select runs along the
strip, and the fences keep every slice in the rows beside its own
partition.

11 Flat checks
==============

The sign-off command times each level alone, and the top sees each
partition only through its timing view. Paths between the levels, the clock
tree as a whole and the figures that the levels share are therefore checked
on the flat design by the project's own targets, which the following table
lists. Each target prints one line for each item and a last line with PASS
or FAIL. It fails on a missing input, an unparsed line or a layout session
that stops before its end.

============== ============================================ ==========================================
Target         Data                                         Fails on
============== ============================================ ==========================================
flat-timing    both final netlists, the top's parasitics,   worst setup or hold slack below 0 in a
               the partition's in each instance, ``func``   mode, corner or path group, hold between
               and ``shift`` at the slow (maximum RC) and   the levels below +0.020 ns, a group
               fast (minimum RC) corners                    without a path, a loaded net without
                                                            parasitics
flat-clock     the same in ``func`` at the slow corner      insertion delay over 5.1 ns or skew over
                                                            0.7 ns (Fayette-BSG specification,
                                                            section 8)
utilization    floorplan and final databases of both        partition floorplan off 52% by more than
               levels                                       one point
ir-total       sign-off reports of both levels              partition drop plus top drop over 3% on a
                                                            rail, a report or drop item missing
goals-figures  sustained run, bench log or sign-off report  a figure missing or outside the top's
                                                            goals
============== ============================================ ==========================================

Each timing session links the top's netlist with the partition's netlist
in all four instances, for one mode at one corner, and takes the
parasitics that each level's sign-off run extracted. The top's file is read
before the partition's, because a net that the top's file lacks would
otherwise lose the partition's part as well and still count as annotated.
A driver counts as unannotated only if its net reaches an input pin or an
output port, followed across the partition boundary. Each session reports
the worst setup and hold path of three groups. A path between the levels
passes through a pin of a partition other than its clock pin. A path
inside the partitions starts and ends in one partition, and one inside the
top starts and ends at the top's cells or ports, and neither leaves its
level on the way. The worst of the three groups must equal the session's
worst slack, or the session is taken as unparsed. The constraints are
the top's own, so the port budgets count from the mean clock arrival over
the registers of both levels, not over the top's registers alone as in the
top's own sign-off.

The clock check takes every ``clk_core`` register and macro clock pin of
both levels. A sink's arrival is the mean of its early and late arrival,
which removes the symmetric 10% derate. The insertion delay is the largest
arrival and the skew the largest less the smallest.

The partition's utilization counts cells and macros over its core, and the
top's counts its own cells over the rows of the strips and channels. Fill
cells are left out. The sign-off report gives a higher figure for the
partition because it takes the extent of the rows as the core.

Before the sign-off runs exist, ``make flat-timing FLAT_TOP=final`` takes
the routed netlists of both levels with the SPEF of each corner from their
final stages (section 14), and ``FLAT_TOP=placed`` takes the top's detailed
placement with estimated wires. ``make checks-selftest`` runs every check on
its cases in ``tests/cases/checks``. Two instances of a partition of two
registers and one memory are timed with complete parasitics, with one top
net left out, at a clock period that no path meets, and with a parasitics
file missing. Small figure files and reports give each other item a case
that must fail on it, among them a hold slack of +0.012 ns between the
levels, which meets the constraints but not the check.

The following table gives the results on the routed levels, each with the
parasitics of its own sign-off run. The flat-timing figures are those of
run 012, with the hold margin of section 12.6, and the others those of run
010. Both runs have the two-row partition of run 007, and the flat checks
have not yet run on the present layouts. Slack is in ns.

============== ========================================================= ======
Target         Figures                                                   Result
============== ========================================================= ======
flat-timing    ``func`` setup +0.837 (slow), hold +0.0161 (fast)         pass
               ``shift`` setup +1.623 (slow), hold +0.0161 (fast)
               between the levels: setup +1.790 (slow), hold +0.0495
               (fast)
               inside the partitions: setup +0.837, hold +0.0428
               inside the top: setup +1.179, hold +0.0161
flat-clock     10,770 sinks, insertion delay 1.788 ns, skew 0.426 ns     pass
utilization    partition 51.69% at the floorplan and 59.02% routed,      pass
               top 35.30% and 49.65% of the rows
ir-total       VDD 0.053% + 0.060% = 0.114%, VSS 0.025% + 0.139% =        pass
               0.164%
goals-figures  260 cycles a frame, 512 paths, latency 287 cycles,        pass
               spread 0, from the top's sign-off run
============== ========================================================= ======

The worst flat hold slack between the levels lies on the host write paths,
from the top's scheduler registers into the west registers of a partition
(``hw_data[38]`` of ``u_group1``) at the fast corner. Before the margin of
section 12.6 it was +0.0306 ns, which is no more than the 0.03 ns that the
top's repair keeps on every path in its own timing. The worst flat hold
slack of all lies inside the top, on the output channels (``dac2_i[14]``).
It reads +0.0161 ns flat, much less than in the top's own timing, because
the output budget counts from the mean clock arrival, and that of both
levels lies later than that of the top's registers alone. Inside the partitions flat hold is +0.0428 ns, against
+0.039 ns in the partition's own final stage and +0.044 ns in its sign-off.

12 Top clock tree, grid and routes
==================================

12.1 Clock trunk
----------------

The top reads the routed partition's abstract and its timing views of the
slow, typical and fast corners, each written in a session of its own from
the parasitics of that corner (section 14). The ``clk_core`` pin lies at the
middle of the west edge, in the middle channel. Every trunk buffer is an
``sg13g2_buf_16`` in the west strip, except the east tap. Each trunk net is
laid out so that every one of its pins ends a wire of its shortest tree,
because the router steps down to Metal2 or Metal3 where a trunk line runs on
through an input pin. The following table lists the trunk buffers.

================== =============================== ============================
Buffer             Place                           Input reached by
================== =============================== ============================
clock_branch       column at the strip's east      end of the Metal5 wire from
                   edge, row of the clock pin      the clock pin
clock_south,       48 um west of the column, four  ends of one Metal4 line
clock_north        rows below and above the pin    across the root wire
clock_west_tap     40 um west of clock_south       Metal4 stub from the root
                                                   wire
near feeds         column, level with the pins of  Metal5 stub from the spine
(u_group1, 2)      their partitions
far feeds          48 um west of the column        end of the Metal4 spine
(u_group0, 3)
clock_east_tap     west edge of the east strip     end of the branch wire
================== =============================== ============================

The following table lists the trunk nets.

==================== ======================== ========= =============================
Net                  From, to                 Layer     Route
==================== ======================== ========= =============================
clk_core             pin, 4 root buffers      Metal5,   east along the channel,
                                              Metal4    Metal4 across it to the
                                                        spine drivers
clock_spine_south    south driver, feeds of   Metal4,   south in the west strip, a
                     ``u_group0`` and 1       Metal5    stub east to the near feed
clock_spine_north    north driver, feeds of   Metal4,   north in the west strip, a
                     ``u_group2`` and 3       Metal5    stub east to the near feed
clock_pin_u_groupN   feed, partition pin      Metal5    east across the 20 um gap
clock_east_branch    branch driver, east tap  Metal5    east through the middle channel
==================== ======================== ========= =============================

The supply grid drops from each TopMetal1 strap to every rail through via
stacks 4 um wide, which fill Metal2 to Metal5 in a column under the strap.
Every trunk input keeps 1.5 um from those columns, and a buffer that would
stand nearer moves west by whole sites. The stubs are at least three global
routing cells long, so that the shortest tree is unique.

Every trunk net carries a non-default rule of double width and spacing
(0.40 um on Metal4 and Metal5). The router keeps clock nets on Metal4 and
Metal5 only where they reach no clock pin of a register or block, so each
partition pin is driven by a feed buffer level with it, and the spines
reach buffers alone. One driver for the whole spine gave 0.31 ns edges at
the partitions' pins at the slow corner, so the spine is split into a
north and a south half, which gives 0.04 ns behind the feeds. Buffers on
one net stand four rows (two global routing cells) apart, because the
router joined inputs in one cell on Metal2.

The partition's own trunk runs on Metal5 from its pin to the centre of its
logic band, so the trunk report of the top lists the top's nets and the
partition's nets in each of the four instances
(``make trunk-report-fayette_core``, section 12.5).

12.2 Tree and balance
---------------------

The west tap takes every ``clk_core`` clock pin of the west strip and the
east tap every one of the east strip. The tree builder runs from the clock
with the trunk held, roots a tree at each tap and balances it against the
partitions' insertion delay, which it reads from the views
(``max_clock_tree_path``). Leaves are built to 0.2 ns at the slow corner
and at most 8 loads. The following table gives the tree of run 015 at the
slow corner, from the tree stage on estimated wires and from sign-off on
extracted wires.

=============================================== ==================== ============
Figure                                          Value                Source
=============================================== ==================== ============
Arrival at the partitions' pins                 0.58 to 0.64 ns      tree stage
Arrival at the west and east taps               0.31 and 0.60 ns     tree stage
Clock nets from the pin (clk_core)              617                  tree stage
Worst clock pin slew, top registers             0.156 ns             tree stage
Top registers, mean arrival                     1.675 ns             sign-off
Top registers, skew (worst corner)              0.137 ns             sign-off
=============================================== ==================== ============

The insertion delay and skew over the registers and memories of both
levels are checked flat (section 11).

12.3 Power grid
---------------

The grid of section 7 is unchanged. The macro grid over each partition
joins its TopMetal1 supply pins to the TopMetal2 straps, and the final
stage checks that every supply pin of the top and of the four partitions
is on its net and that each net is one grid.

12.4 Routes
-----------

Signals are routed on Metal2 to Metal5 with the track reductions of
section 6, and clock nets above the leaves on Metal4 and Metal5. Both
levels run the same scripts for every stage after the clock trunk, and the
settings of each level give its corners and the sites of its diodes. The
partition's abstract carries antenna figures, but the kit's antenna rule
counts a driver that only a higher metal joins, so before global routing
an ``sg13g2_antennanp`` is placed beside each input of each partition
(340) and beside each gate that a partition drives (661). The partition
alone places one beside each of its 85 inputs other than the clock. Repair
on the global routes keeps 50% of each slew limit in hand at the top,
against 30% in the partition, and frees ``test_mode`` as well as
``scan_en`` from their case analysis, because ``test_mode`` drives the
reset bypass muxes across the west strip. At both levels repair also holds
the data inputs to 0.2 ns of hold slack beyond their budget
(``input_hold_margin``, which the constraints of both levels read). The
budgets count from the mean clock arrival, and the tree reaches the input
registers at the west edge later than that. Plain fill cells go in before
detailed routing, and antenna repair runs again after it until
``check_antennas`` is clean.

The detailed router routes the trunk nets first, so that no other clock
wire takes their tracks. It narrows a trunk wire to the default width
where the wire enters a pin or drops through a via stack to a buffer, so
the stage then gives every run of a trunk net on Metal4 and Metal5 the
trunk's width and runs the router's checker on the whole design again.

The global route of the present top leaves 12 gcell edges over the
reduced capacity, each one track over and all with free tracks (run 014).
The following table gives the figures of each stage of run 009, on the
two-row partitions and the first top floorplan, with estimated wires
before the final stage and extracted ones in it.

========================== ========== ========== ========== ========== ==========
Figure                     After the  After      Global     Detailed   Extracted
                           tree       repair     route      route
========================== ========== ========== ========== ========== ==========
Setup WNS, slow            -0.555 ns  +1.508 ns  +1.196 ns  -          +1.576 ns
Hold WNS, slow             -0.035 ns  +0.128 ns  +0.216 ns  -          +0.237 ns
Setup WNS, fast            +2.835 ns  +3.037 ns  +3.072 ns  -          +3.278 ns
Hold WNS, fast             -0.092 ns  +0.031 ns  +0.053 ns  -          +0.053 ns
Gcell edges over capacity  -          -          4,009      -          -
Router violations          -          -          -          0          -
Antenna violations         -          -          0          0          -
Placed cells               -          28,933     29,640     29,640     29,640
========================== ========== ========== ========== ========== ==========

In run 009 the gcell edges over the reduced capacity lay almost all in the
west strip, where the write paths to the partitions run north and south,
and the strips were widened for them (section 7). The placed cells leave
out the 1,001 diodes at the partitions' edges, and the utilization was
86.5% of the core with the partitions.

12.5 Trunk report
-----------------

The trunk report lists every segment of the top's 8 trunk nets and of the
partition's 2 in each instance, with its layer and width. A segment below
Metal4 that starts at a via of its net and is no longer than the layer's
minimum area needs at its width is the landing of a via stack, and is
listed as such.

Routed among the other nets, the trunk lines lost the Metal4 tracks over
their buffers' inputs to the write paths and to the tree's own nets, and
reached the pins through runs of 0.7 to 2.6 um on Metal3 or 0.84 um on
Metal2, whatever the place of the buffers (run 015). The detail route stage
of both levels therefore routes the trunk nets first in a session of their
own, on a copy of the global-routed design that holds no other signal net,
and lays their wires into the design before the whole route. The router
keeps sound wires that it finds, so every trunk input gets a straight via
stack, and the report passes on both levels (``make trunk-report-*``).

12.6 Hold margin between the levels
-----------------------------------

The top times each partition through the timing view of the corner, and
its repair keeps 0.03 ns of hold slack beyond the 0.05 ns hold uncertainty
on every path. Flat timing of run 010 found the paths between the levels
with +0.0306 ns at the fast corner, so the difference between the view and
the flat netlist had used up the whole of that margin on them. The top's
repair stages therefore give these paths a further 0.03 ns
(``level_hold_margin``). A path into a partition ends at a check on the
partition's clock pin, and a path out of one ends at a top register or
clock gate that a partition output reaches. The hold uncertainty of those
clock pins is raised from 0.05 to 0.08 ns, which leaves the paths between
the levels 0.06 ns in the repair's own timing. Of that, 0.02 ns must remain
flat (the flat check's bound), and the rest covers the difference between
view and flat netlist and the step from estimated to extracted wires. The
memories' clock pins keep their own margin of 0.10 ns.

The following table gives the figures of the routed top before and after
the margin, from run 012. Slack is in ns.

================================== ============ ============
Figure                             Before       After
================================== ============ ============
Setup slack, slow (sign-off)       +1.500       +1.316
Hold slack, fast (sign-off)        +0.026       +0.047
Flat hold between the levels, fast +0.0306      +0.0495
Flat hold inside the top, fast     +0.0024      +0.0161
Placed cells (final stage)         29,644       29,735
Cell area (final stage)            507,967 um2  510,189 um2
================================== ============ ============

13 Routed ECO
=============

Each level has an ECO stage between detailed routing and the final stage
(``12_1_eco`` at the top, ``13_1_eco`` in the partition). It extracts the
routed database as the final stage does (section 14) and times it at the
slow and fast corners. Where no setup or hold slack lies below its margin
(``eco_setup_margin`` and ``eco_hold_margin``, 0 ns in the common settings),
the stage copies the routed database and its DEF unchanged, and says so in
its log and report. The final stage, the GDS and the views then read exactly
what routing wrote.

Otherwise the stage repairs in rounds, at most three. A round takes the
fill out, repairs the side that misses on the extracted parasitics, places
the new cells with every other cell locked, and takes the wire off each
net whose pins or cells changed. The incremental global route and the
detailed router then join those nets, with fill put back first, and
antenna repair and routing run again until ``check_antennas`` is clean.
The round ends with a new extraction. The stage stops with an error when a
round leaves router or antenna violations, or when the last round still
misses a margin. Its report gives the figures before and after each round
and the cells and nets that it changed.

Setup repair runs only when setup misses, because on a routed database it
otherwise resizes cells over the whole die (1,731 cells in a trial of run
012). Hold repair estimates the nets that it adds without their final
wires, so a round can end a few ps short, and the next round adds the rest.

14 Extraction
=============

The routed ECO and the final stage of each level extract the routed
database once with the kit's nominal rules and write one SPEF for each
corner. The constraints source the platform's wire values, which serve the
estimates before routing but also replace the cut resistances in the
database (2 ohms for Via1 against 20 in the technology LEF). The LEF's cut
resistances are therefore put back before every extraction, as sign-off
does. Sign-off takes maximum RC at the slow corner and minimum RC at the
fast one by scaling every capacitance of its nominal extraction, and
carries the factor in the capacitance unit of the SPEF header. The flow's
files are written the same way, with the factors of the following table.

======= ==================================================== ==============================
Corner  Files of the partition and the top                   Capacitance unit (``*C_UNIT``)
======= ==================================================== ==============================
slow    ``14_final_slow.spef``, ``13_final_slow.spef``       1.12 PF
typical ``14_final_typical.spef``, ``13_final_typical.spef`` 1.00 PF
fast    ``14_final_fast.spef``, ``13_final_fast.spef``       0.88 PF
======= ==================================================== ==============================

The final stage reads each file into its own corner for its figures. Each
timing view of a level is written in a session of one corner from the SPEF
of that corner. ``make handoff`` writes the handed-off views again from
sign-off's extraction and hands off sign-off's SPEF files. The ECO stage
deletes its files once it has timed the database.

Sign-off's extraction, read from the DEF, gives the trunk's double-width
wires the resistance of single width and leaves out the metal fill (its
figures on the filled layouts equal those of release 1.0 to the
picosecond). The flow's extraction, on the database, takes both. The flow's
partition views are therefore up to 24 ps (setup) and 32 ps (hold)
optimistic against flat timing on sign-off's extraction at the boundary.
Sign-off of the top reads those views. The project's flat check on
sign-off's extraction covers the same paths, and the handed-off views are
within 10 ps (run 017).

15 Metal fill
=============

A fill stage runs after the routed ECO at both levels (``13_2_fill`` of the
partition, ``12_2_fill`` of the top), so the DEF, the GDS and the flow's
extraction carry the fill. It fills Metal1 to TopMetal2 with the shapes of
``flow/common/fill_rules.json``, whose widths and spacings are the kit's
fill rules (SG13G2 layout rules, sections 5.18, 5.23 and 5.26). Fill keeps
1 um from every clock wire and 2 um from the trunks, on the trunk's layer
and on the layers above and below. The GDS streamers put the fill on the
kit's filler datatypes and add Activ fill, which the database cannot hold,
in squares of 5 and 2 um outside every cell outline.

TopMetal2 is the top's layer, yet the kit's density rules hold in the
partition's own GDS. The partition fills it between bands of 13 um around
the places where the top's straps cross (centres 18.9 um from the
partition's origin and then every 54.87 um). The top leaves TopMetal2 over
the partitions unfilled, and its fill stage fails if a strap crosses a
partition outside those places. The partition's abstract is written
without its fill, so that the top's straps are not blocked.

The fill stage also fails if it leaves empty a layer up to the level's
supply layer, or the layer of the upper level's straps. The streamers fail
if a placed cell or block has no layout, if the layer map gives a filled
layer no FILL datatype, or if a layer's fill shapes in the GDS differ in
number from the DEF's. ``make fill-selftest``, a step of ``make signoff``,
gives six of these checks a bad input each and passes only if each run
fails with that check's own message: fill rules without Metal3, a slew
report whose lines lose their violation tag (every pin over 0.6 ns must be
parsed), one more TopMetal2 strap 20 um off the partitions' strap places,
a layer map without Metal2's FILL entry, a layer map that puts Metal3's
fill on Metal2's FILL datatype, and a block file that lacks the partition.

The following table gives the density of each layer (kit density deck,
run 017) against the kit's limits.

========== =========== ============ ========== ============
Layer      Limits      Partition    Partition  Top
                       without fill            with both
========== =========== ============ ========== ============
Activ      35 to 55%   31.6%        36.4%      36.8%
GatPoly    15% at least 21.1%       21.1%      20.5%
Metal1     35 to 60%   27.2%        46.2%      45.6%
Metal2     35 to 60%   16.9%        37.4%      35.4%
Metal3     35 to 60%   19.6%        41.0%      38.8%
Metal4     35 to 60%   19.5%        39.9%      35.7%
Metal5     35 to 60%   11.5%        43.6%      41.3%
TopMetal1  25 to 70%   10.3%        49.6%      47.6%
TopMetal2  25 to 70%   0%           32.7%      44.0%
========== =========== ============ ========== ============

The following table gives the timing cost of fill in the flow's
extraction (the routed database before and after the fill stage, slack in
ns).

============ ======== ============= ============= ============ ============
Level        Corner   Setup before  Setup after   Hold before  Hold after
============ ======== ============= ============= ============ ============
beacon_group slow     +0.629        +0.581        +0.114       +0.104
beacon_group fast     +2.429        +2.412        +0.035       +0.031
fayette_core slow     +1.351        +1.320        +0.160       +0.186
fayette_core fast     +3.144        +3.140        +0.054       +0.055
============ ======== ============= ============= ============ ============

The typical corner after fill gives +1.736 and +2.732 ns of setup and
+0.064 and +0.110 ns of hold. The typical corner before fill was not
extracted.
