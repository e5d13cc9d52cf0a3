.. ===========================================================================
.. design_review.rst : faults found in the plan and their fixes
.. ===========================================================================

============================
Fayette-BSG design review
============================

1 Faults and fixes
==================

The plan was worked through in concrete cases before design work began
(area and pin counts, timing budgets, clock and power plans, resets and
the design's own hazards). The following table keeps each fault that
could be shown, its severity, the fix now in the Fayette-BSG
specification (and, for what is seen at the ports, in the Fayette-BSG
interface), and the test or run that covers it. Bench runs are named
by their plusargs (``+test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A reset of one domain alone, with write pointer 17 and read pointer
       14, lets the other side see a pointer that jumps by several Gray
       bits and pop stale words, and ``host_ready`` stays high for two
       edges after a core reset.
     - serious
     - The shared logic is reset from both ports, with the rules of
       Fayette-BSG interface, section 2.2: no pointer is seen to jump, and no port
       accepts a word while the logic behind it is in reset.
     - ``reset_host``, ``reset_core`` and ``resets_together`` runs, with
       0, 1, 15 and 16 words queued; RTL assertion that no host write
       reaches a partition after a host reset
   * - R2
     - A core reset after the header and the first data word of a write
       makes the assembler read the second data word as a header, and
       every later command stays misframed.
     - serious
     - Commands are exactly three words, the word counter is cleared only
       by ``rst_host_n``, and the host side discards the rest of a command
       cut by a core reset (interface, section 2.2).
     - ``reset_core`` run, at each word position, then a reload compared
       with the model
   * - R3
     - An arm written over APB reaches ``clk_core`` in about 0.1 us while
       16 queued writes for one partition need about 7.8 us, so an epoch
       in between swaps in a half-loaded bank.
     - serious
     - The arm is a command in the host stream and takes effect only when
       every earlier write has landed (interface, section 4.4).
     - ``swap`` run (arm right after the last line, epoch 1 us later)
   * - R4
     - An epoch at frame cycle 101 makes write-backs of paths 48 to 50 meet
       the reads of the new frame, and two epochs 100 cycles apart leave
       paths 0 to 49 stepped one frame ahead.
     - serious
     - A write-back always lands in the frame of its read, a cut frame's
       later write-backs and accumulations are cancelled, and the next
       frame replays the paths that are already stepped (sections 4.2 and
       4.3).
     - ``epochs`` run (case ``epoch_phase``); RTL assertion that no macro
       gets two accesses in one cycle
   * - R5
     - A clock gate inferred as ``sg13g2_lgcp_1`` has no test enable, so
       in shift mode registers behind it miss edges.
     - serious
     - Every clock gate is ``sg13g2_slgcp_1`` with its test enable on
       ``scan_en``, and synthesis may not use ``sg13g2_lgcp_1``.
     - CI floorplan and scan check (gate cells); the scan shift simulation
       of the first full pass
   * - R6
     - With span 4 at phase 0.25, adding mirrored chips before one
       multiply gives 2.5 for four +1 chips in place of 2.0.
     - serious
     - The symmetry only halves the coefficient table (section 7.3).
     - ``interp`` run (case ``interp_phases``); model self-check with the
       folded variant, which fails
   * - R7
     - At exactly 52% and 2:1 the partition is 1,685 um wide, less than
       the 1,698 um that the south macro row and its halos need.
     - serious
     - The width is fixed at 1,720 um and the height follows from 52%
       utilization of the synthesized area. This outline came out at
       2.79:1 and is replaced by the three macro rows of R12.
     - CI floorplan check; ``signoff run --early`` on the placed partition
   * - R8
     - A path from ``psum_data`` into an adding crossbar slice has about
       4.5 ns of logic budget after the unshared clock's derate, against
       the 4.8 ns that the adder needs.
     - serious
     - Every partition port is registered at its edge and each slice
       registers ``psum_data`` before any arithmetic.
     - Flat timing at the slow corner after routing (first full pass)
   * - R9
     - A leaf built to the requirements' 0.4 ns clock transition reaches
       about 0.26 ns at the typical corner, above the 150 ps that the
       sign-off clock check allows.
     - serious
     - Leaves are built to 0.2 ns at the slow corner, with buffers below
       every clock gate.
     - Sign-off timing after the first clock tree (first full pass)
   * - R10
     - Crosspoint registers in the west strip would send about 256
       control wires across the channels.
     - moderate
     - The crosspoint registers sit in the slices and are written over a
       narrow bus of 38 wires (section 8.2). All wires that cross the
       column number 45, and placement picks the channel for them.
     - Global-route congestion of the first top placement
   * - R11
     - The plan understated the size ceiling: the size check allows 1.5
       times ``cells``, three times the estimate.
     - minor
     - The placed cell count is the figure held to the estimate.
     - Cell counts of the first synthesis (runs table)

2 Cases of the second review
============================

A second reading of the plan gave the cases in the following table. Each
was checked against the specification and the design as they stand.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - A core reset that clears ``host_ready`` asynchronously can reach the
       word counter and the sender on opposite sides of a ``clk_host``
       edge, and the stream then stays misframed. ``apb_pready`` has the
       same hazard.
     - serious
     - ``host_ready``, ``apb_pready`` and ``apb_pslverr`` come from
       registers in their own domains, which a core reset reaches through
       synchronizers (interface, section 2.2).
     - ``reset_core`` run; the structure is not visible in zero-delay
       simulation and rests on the crossing check of the netlist
   * - C2
     - Path-state writes sent after an arm land in the bank that waits to
       be swapped in.
     - serious
     - Every command after an arm is held until the swap (interface,
       section 4.4).
     - ``swap`` run
   * - C3
     - The sequencer is idle until the first epoch and host writes use
       only the frame's window, so the first segment can never be loaded.
     - serious
     - While idle, writes are issued in any cycle, and the partitions
       start at the first epoch that carries a swap (specification,
       section 4.2, and interface, section 4.4).
     - ``first_load`` run
   * - C4
     - A bank swap in mid-burst replaces the chip generator's state.
     - serious
     - The chip generator has no state of its own. Its chips follow from
       the code phase, which the new segment continues (sections 5.2 and
       7.2).
     - ``swap`` run (case ``swap_midburst``, both modes)
   * - C5
     - An epoch five cycles after a frame boundary cancels the last slots
       of the previous, complete frame.
     - serious
     - Only the cut frame's slots are cancelled (section 4.3).
     - ``epochs`` run (case ``epoch_phase``)
   * - C6
     - An asynchronous core reset during a write can corrupt a memory line
       that the next epoch plays.
     - serious
     - After a core reset the memories are undefined, and the partitions
       stay idle until an epoch that swaps in a reloaded bank (interface,
       section 2.1).
     - ``reset_core`` run (reload and compare)

3 Review of the partition outline
=================================

The first layouts (runs 007 and 010) showed the partition at 1,720.32 x
616.14 um, 2.79:1, because its width had been fixed for a south row of
three macros at a cell estimate about twice the real one. The plan was
changed to three macro rows, and the change was reviewed in the same way
against the budgets and the physical plan. The outline, utilization, row
capacity, band heights, edge pin pitches, the detour round the middle
macro, the memory read path, the trunk's place between the Metal5 supply
straps and the macro supply connection were recomputed and hold. The
following table keeps the faults that could be shown, with the state of
the test or run that covers each.

.. list-table::
   :header-rows: 1
   :widths: 6 26 8 22 20 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R12
     - At the frozen RTL's 169,391 um2 of cells the 1,720 um width gives
       2.79:1 at 51.7%. Two 256x64 macros side by side need 1,609 um, so
       no arrangement in two rows reaches 2:1 at 52% (a 1,609 um core is
       2.46:1).
     - serious
     - Three macro rows, one 256x64 macro in each, with the core taken
       from the netlist's area at 52% and 2:1 (Fayette-BSG floorplan,
       sections 1 and 2).
     - Floorplan check of the aspect and the utilization, which fails the
       2.79:1 outline (case ``two_row_outline``); placement and global
       route of the new floorplan without overflow; the whole sign-off
       run of both levels
     - Run 013: 1,452.00 x 725.76 um, 2.00:1, 51.99%, and 2 gcell edges
       over the reduced capacity, both with free tracks. The partition's
       29 sign-off checks pass, the record once its figures were renewed
       for the new outline. Run 015: both levels pass the whole sign-off
       run on the new partition.
   * - R13
     - The partition's trunk runs about 810 um on Metal5, 0.40 um wide,
       from the pin over the middle macro to the first branch buffer, with
       no cell beneath it. With the partition alone the pin has no driver
       diffusion, so 324 um2 of metal reaches one gate: a ratio of 447 on
       ``sg13g2_buf_8`` (223 on ``sg13g2_buf_16``) against the limit of
       200.
     - moderate
     - An ``sg13g2_antennanp`` at the input of the branch buffer
       (``sg13g2_buf_16``), just east of the macro's halo.
     - Sign-off antenna check of the partition
     - Passes in run 013.
   * - R14
     - The four write paths (76 wires each) run north and south from the
       host ingress in the west strip, and the running sums pass north in
       the east strip, which also takes the partitions' 660 outputs and
       the 132 output wires. A strip sized from its own cells is too
       narrow: the first top layout left 4,090 gcell edges over the
       reduced capacity in the west strip.
     - moderate
     - Each strip is widened until global routing leaves no overflow
       (floorplan, section 7).
     - Global route report of the top
     - Open. In run 014, strips of 145.60 and 216.16 um leave 12 gcell
       edges one track over the reduced capacity, each with free tracks
       (4,090 in the first top layout), and 24 in run 015, in the east
       strip. Strips as wide as the die-area goal allows do not take the
       count to zero. The router's own overflow count is zero.

Three further points were suspected and not shown. The east output
budget of 3.4 ns leaves the output stage's clock latency about 3 ns at
most, while the root is at the west edge. Run 010 met it with +1.5 ns of
setup slack, so it is watched, not fixed. Macro origins off the row or
Metal2 track grid could be moved by legalization, so they are placed on
both grids, and the floorplan check holds them there. The top's die goal
of 5.9 mm2 is about 5% over the 5.60 mm2 that strips at 52% of their cells
give, and the present die is 5.866 mm2 (run 014, floorplan, section 7).

4 Review of release 1.0 for a fifteen-year product
===================================================

Release 1.0 was worked through against a chip that takes the block into a
product of fifteen years at 125 C, with scan test in production. The
following table keeps each fault that could be shown.

.. list-table::
   :header-rows: 1
   :widths: 6 26 8 22 20 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R15
     - The layouts carry no fill. The kit's density deck on the 1.0 GDS
       of the partition finds Activ at 31.6%, Metal1 at 27.2%, Metal2 to
       Metal5 at 11.5 to 19.6%, TopMetal1 at 10.3% and TopMetal2 at 0%,
       against minimums of 35%, 35% and 25%.
     - serious
     - A fill stage after the routed ECO fills Metal1 to TopMetal2 in the
       database, and the GDS streamers add Activ fill outside the cells.
       The partition fills TopMetal2 only between the places where the
       top's straps cross it, at a strap pitch of 109.74 um (floorplan,
       section 11).
     - Sign-off drc with the kit's density rules at both levels; the top's
       fill stage check of the strap places, and ``make fill-selftest``
       with six bad inputs (four in release 1.1)
     - Run 017: density passes at both levels (partition TopMetal2 32.7%,
       top 44.0%). Run 018: the kit's extra rules pass at the top too, and
       the fill self-test passes.
   * - R16
     - No mode times capture (``scan_en`` 0, ``test_mode`` 1). In shift
       the reset ports carry ``set_false_path -hold``, so removal through
       the reset bypass into 8,411 registers is untimed.
     - serious
     - Mode ``capture`` at both levels. In both test modes the reset ports
       are tester inputs on the test clock of their domain, with recovery
       and removal timed (constraints, section 5).
     - Sign-off timing in three modes; flat timing check, which fails a
       test mode with an untimed reset port (case ``untimed_reset``)
     - Run 017: removal from the reset ports +0.123 ns (flat, fast).
   * - R17
     - Timed with the 1.0 views, the top reads the shift recovery paths
       from ``rst_core_n`` into the partitions 0.93 ns better than flat
       timing at the slow corner. The top's own view has no reset bypass
       and no removal arcs.
     - moderate
     - The reset-port timing of R16, views written with the mode ports
       free, ideal-clock setup arcs on ports bounded without clock
       latency, and the top's views read flat.
     - Accuracy table of ``make handoff`` in every mode, corner and check,
       which fails past 10 ps (case ``release``)
     - Run 017: worst optimism +0.008 ns.
   * - R18
     - Power is known at the typical corner in func only. The kit's
       current-density figures hold for 11 years at 105 C; at 15 years
       and 125 C they shrink to 0.428 of their value, and no check holds
       the grids or the clock nets to them.
     - moderate
     - Power at every corner in func, shift and capture; a current-density
       check of every supply segment, via and clock segment at the worst
       power case; drop at that case.
     - ``make power-corners``, ``make current-density`` and their
       self-tests
     - Run 017: tightest supply segment at 34.4% margin, clock 68.3%.
   * - R19
     - The routed netlists are not proved equal to the RTL. 15 compare
       points of the partition rest on 64 random runs.
     - moderate
     - The equivalence checker proves both routed netlists, the partitions
       boxed at the top, with ``scan_en`` at 0 and ``test_mode`` free.
     - ``make eq-final-beacon_group``, ``eq-final-fayette_core`` and the
       self-test with a changed gate
     - Run 017: 1,408 and 688 points proved.

5 Review of the logic ECO of release 1.2
========================================

The plan of release 1.2 (plan, section 11) holds the memories idle in
shift by a logic ECO on release 1.1's layouts and sows spare cells. It was
worked through against the requirements, the sign-off command's
documented behaviour, the macro's Liberty and the flow as landed. The
following table keeps each fault that could be shown.

.. list-table::
   :header-rows: 1
   :widths: 6 26 8 22 20 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R20
     - Release 1.1 and the ECO would share build folders. An ECO that
       rewrites the partition's views in place makes ``make`` build the
       whole top again from its floorplan, so the top's frozen check
       fails and release 1.1's final DEF is never made.
     - serious
     - Release 1.1 builds as before. The ECO reads its final databases
       and writes only under ``build/eco``, where release 1.1's later
       stages run again with the ECO's stage in place of the one before
       fill.
     - The frozen check of both ECO configurations, and release 1.1's
       configurations in the same ``make signoff``
     - Run 019: both frozen checks pass. Run 020: release 1.1 and 1.2 in
       one ``make signoff``.
   * - R21
     - Spare flops with a tied clock fail sign-off's constraints check as
       unclocked, in every mode at both levels.
     - serious
     - Each spare flop hangs on the nearest leaf clock net with a free
       load, its other inputs tied, and is an added clock sink of the
       frozen table.
     - The constraints and electrical checks of the ECO configurations
     - Run 019: both pass, with 13 and 27 spare flops.
   * - R22
     - A cone copied at the register drops the hold buffering of
       ``A_MEN``: the macro needs up to 0.18 ns of hold at the fast corner
       against a partition hold slack of +0.061 ns.
     - serious
     - Each gate stands at its macro pin, driven by the existing net
       after the hold buffers, and nothing of release 1.1 is removed.
     - Hold of the ECO configuration at both corners, the frozen
       placement, equivalence with the patched RTL
     - Run 019: hold +0.053 ns (fast), no cell removed or moved, 1,408
       points proved.
   * - R23
     - The plan's form of the ECO broke the requirements' rule for an
       ECO: it committed base netlists or a second RTL tree, and put the
       frozen table into release 1.1's configurations.
     - serious
     - The RTL change is a patch in ``eco/`` applied to a copy, and each
       level has an ECO configuration of its own with the same limits, a
       frozen table and its own targets.
     - Both configurations of each level in one ``make signoff``
     - Run 019: both ECO configurations pass. Run 020: all four pass in
       one run.

Also noted and not shown as faults: ``scan_en`` is held by case analysis
in every mode, so its new path to ``A_MEN`` is not timed at the switch
from shift to capture, like its paths to the scan and clock-gate enables;
the router moves neighbouring wires, trunk wires among them, so the trunk
report runs again on the ECO's layouts (it moved one top trunk net, whose
taper the stage widens again); spare flops could appear to the
equivalence run as unmatched registers (they did not: all points were
proved); and the top's spares go into strips whose global route is the
most crowded (the count of gcell edges over the adjusted capacity went
from 32 to 25 in the ECO's own count).

6 Review of the metal-only change of release 1.3
=================================================

The plan of release 1.3 (plan, section 12) adds STATUS.REVISION as a
metal-only change with release 1.2's spares at the top. It was worked
through against the requirements, the sign-off command's documented
behaviour, the kit's layer list and the flow as landed. The following
table keeps each fault that could be shown.

.. list-table::
   :header-rows: 1
   :widths: 6 26 8 22 20 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R24
     - A decode of address 1 ORed into the three flops does not equal the
       patched RTL. A STATUS write takes with ``error`` set and loads 0,
       but a bare decode loads the field, so the write returns
       0x00001300 with ``apb_pslverr``, which the locked bench never
       looks at; a decode without ``take`` adds the bits in the
       crosspoint cycle, which the register-by-register proof fails at all
       three bits.
     - serious
     - The term is ``take & ~access_write & (access_address == 1)``, made
       once and ORed into each bit's old data net; the bench patch checks
       ``apb_prdata`` 0 with ``apb_pslverr`` on a STATUS write.
     - The top's equivalence with the patched RTL and the sweep against
       release 1.2's RTL; the patched bench on RTL and routed netlist
     - Run 021: proof passes; the only unequal points against release
       1.2's RTL are ``response_data`` bits 8, 9 and 12; the patched bench
       passes on both, fails on release 1.2 at the first STATUS read.
   * - R25
     - Release 1.2's ECO pattern changes the layers that a metal-only
       change must keep: it destroyed the whole wire of each touched net
       and let the router move neighbours, so Metal4 and Metal5 changed
       and a trunk taper needed widening (run 019). The three data nets
       and the decode nets cannot be put back on Metal4 by a route held to
       Metal3.
     - serious
     - Every existing wire stays. Only the branch to each lost pin is cut
       below Metal4, the router routes only the new connections with every
       other net held, and the stage fails on any shape that differs from
       Via3 up.
     - ``[frozen]`` with base layers and the layers list; the held-layer
       comparison of the DEFs; the layer-by-layer GDS comparison
     - Run 021: frozen passes on every layer; the three data nets had no
       Metal4 wire and lost only their Metal1 to Metal3 branches.
   * - R26
     - Release 1.1's fill stage fills all seven layers in one pass, with
       keep-outs round trunks and slow nets that reach the layers above
       and below, so running it after the change would rewrite the fill of
       Metal4 to TopMetal2.
     - moderate
     - The change's fill step runs the fill stage with only Metal1 to
       Metal3 filled again, keeps the fill from Metal4 up and fails on a
       changed net over the fill stage's 0.6 ns bound.
     - The layers list of ``[frozen]``, which includes fill, and density
       in the top's sign-off run
     - Run 021: fill from Metal4 up unchanged; slowest changed net 0.46
       ns; drc with density passes.
   * - R27
     - Via3 was left out of the frozen layers: the plan said every layer
       from Via3 up, but its list began at Metal4, so a Via3 removed with a
       cut branch would go unchecked while the plan claims no Via3 mask.
     - moderate
     - Via3 is in the list, and the cut stops below it.
     - ``[frozen]`` layer Via3; the held-layer comparison
     - Run 021: Via3 unchanged (30,504 vias).

Also noted and not shown as faults: the term needs a net that complements
part of ``take``, which the routed netlist has, so one spare makes it;
the tie wire of a spare runs over the input pins that leave it, so the
stage cuts a used spare's tie wire whole and routes the pins that stay
tied anew (one 3.7 um connection, on ``spare_mux2_1_20``'s ``A1``); and the
top's spare column next to the register bank holds only inverters and
buffers within 100 um, so the new wires are 1.49 mm in all, with the
slowest changed net at 0.46 ns at the slow corner, under the 0.75 ns limit.

7 Review of the power recovery of release 1.4
=============================================

The plan of release 1.4 (plan, section 13) recovers power in the partition
and keeps release 1.3's routed top. It was worked through against the
requirements, the sign-off command's documented behaviour, the macros'
Liberty and the project's RTL, bench, configurations and flow as landed.
The following table keeps each fault that could be shown.

.. list-table::
   :header-rows: 1
   :widths: 6 26 8 22 20 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R28
     - The partition's goal did not add up to the block's: the top's own
       5.66 mW cannot move under a metal-only change, and the pipelines
       carry both halves of every slot, so gating idle cycles saves little.
     - serious
     - The target is 95% of the block (55.5 mW), from which the partition's
       goal follows (12.46 mW); an analysis record shows the saving of
       each fix, net of added gates, before the patch.
     - Sign-off's ``power_mw`` goals at both levels; run 023
     - Run 023: 1.07 mW estimated; run 024: partition 12.256 mW, block
       in the top's goal (see the README's targets table).
   * - R29
     - REVISION 0x14 fails every existing bench, and the partition's bench
       is the top's bench around ``u_group0``.
     - serious
     - A third bench patch on copies expects 0x14, and is seen failing on
       release 1.3's routed top.
     - The bench check of both configurations; ``make recovery-bench-release13``
     - Run 024: every run fails at the first STATUS read with
       REVISION 13; the patched bench passes on RTL and both routed
       netlists.
   * - R30
     - Release 1.3's RTL copy held release 1.2's partition, so the top's
       run would be on other RTL than the partition's, which the levels
       check fails.
     - serious
     - One RTL copy for both levels, both design files written from one
       list of patched files.
     - The levels check of ``fayette_core_recovery``
     - Run 024: levels passes.
   * - R31
     - A rebuilt partition tree under a frozen top has no hold repair: a
       port register clocked 50 to 80 ps later fails hold from the top's
       frozen launch flops.
     - serious
     - The partition keeps release 1.2's tree-path arcs and port-register
       arrivals within 10 ps, with pin capacitance and hold arcs no worse,
       checked with flat timing on the frozen top before routing.
     - ``make recovery-interface``; flat timing between the levels; the
       top's sign-off with the new views
     - Run 024: open. Port registers within 42 ps of release 1.2's, and
       flat hold between the levels passes (bound +0.020 ns), but the
       10 ps bounds are missed (integration notes, section 12.3).
   * - R32
     - Unequal points prove nothing about the outputs: a wrong enable that
       drops the tail of a cut frame goes unseen where the bench misses
       that cycle.
     - serious
     - Enables from the slot tokens, a bench assertion for every stopped
       register and skipped read, and a proof from reset of the outputs
       and macro inputs against release 1.3's partition RTL.
     - ``make recovery-proof recovery-proof-selftest recovery-bench``
     - Run 024: proved by induction of length 4; three planted wrong
       enables fail it; 19 planted faults each fail their own assertion.

Also noted and not shown as faults: the new gates open in shift, so shift
power rises slightly while the memories stay idle; the skip rules change
only power, so mutants that stop a skip survive sign-off's bench, which
sees the ports alone, and are caught by the bound checkers.

8 Review of the service-load grade of release 1.5
=================================================

The plan of release 1.5 (plan, section 14) measures power, current density
and drop at the service load. It was worked through against the
requirements, the integration notes' sections on drop, current density and
power, runs 017, 023 and 024, and the project's current-density, power and
case-generation scripts as landed. The following table keeps each fault
that could be shown.

.. list-table::
   :header-rows: 1
   :widths: 6 26 8 22 20 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R33
     - A partition fix held to release 1.2's interface would inherit
       release 1.4's misses, and release 1.2's abstract forbids a
       TopMetal1 strap.
     - serious
     - A changed partition is held to release 1.4's own views and
       abstract, with flat hold between the levels, and its supply fixes
       stay below TopMetal1.
     - The interface comparison against release 1.4, where a partition
       changes
     - Run 028: no check failed, so no layout changed and the rule was
       not exercised.
   * - R34
     - One worst load judged by block total misses local worst cases,
       since loads differ by a few percent in total while margins are
       local, and every partition instance took ``u_group0``'s activity.
     - serious
     - Current density and drop on every load, each partition instance
       with its own activity, each segment at its worst.
     - ``make service-grid-current service-signal-current``
     - Run 028: 28 partition solves and 7 top solves; the worst segments
       come from four different loads and three instances.
   * - R35
     - A drawn-width rule would loosen the tightest margin, a Metal1 cell
       stub, as the load rises.
     - serious
     - Stubs stay judged at 0.16 um, with the drawn width beside the
       judgement only.
     - ``make service-grid-current``
     - Run 028: worst stub 0.049 mA against 0.069 mA (29.2%) at 0.16 um,
       56.4% at the drawn 0.26 um.
   * - R36
     - A calibration on the timer's own macro model passes trivially, and
       a window inside the load or toggles divided by the run's length
       would pass it.
     - serious
     - The whole chain is calibrated on the sustained workload with
       counted duties, and the window check demands 128 reads and 128
       write-backs in every frame.
     - ``make service-calibration service-calibration-selftest
       service-window service-window-selftest``
     - Run 028: +0.31% and +0.33% against sign-off, duties within
       0.084%; every frame of every load passes; the bad windows fail.
   * - R37
     - The drop limit divided by the solve's 1.32 V (39.6 mV for 36 mV)
       and held only the sum, so a partition over its share could pass.
     - moderate
     - Each level is held to its share in millivolts of 1.2 V (24 and
       12 mV) and the sum to 36 mV.
     - ``make service-grid-current``, ``make service-em-selftest``
     - Run 028: worst 0.886 mV (partition) and 0.634 mV (top); a
       partition case at 25 mV fails.

Also noted: a segment of 1,536 path-state writes takes 384 frames of host
windows, so no swap falls in a 68-frame window, and the clock-net check
takes every clock net as toggling each cycle, so its figures do not depend
on the load and are conservative for gated leaves.

9 Review of the production test of release 1.6
==============================================

The plan of release 1.6 (plan, section 15) generates and validates the
block's stuck-at patterns and a memory test on release 1.4's routed
netlists. It was worked through against the requirements, the integration
notes' sections on clocks, resets, scan and the memories in shift, the
routed netlists and run 028's gate-level run times. The following table
keeps each fault that could be shown.

.. list-table::
   :header-rows: 1
   :widths: 6 26 8 22 20 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R38
     - The trajectory stepper registers ``word1_in[61:0]`` only, so
       ``A_DOUT[63:62]`` of every word-1 macro reaches no flop, March C-
       through the chains cannot read those 2,048 cells, and a stuck
       output bit there would pass.
     - serious
     - The reach is stated in bits of every macro, each unreached column
       is listed with the observation point that would reach it, and a
       stuck output bit planted there must pass and be reported as
       untested.
     - ``make dft-memory`` (reach table), ``make dft-validate-selftest``
       (planted unreached column)
     - Run 030: 260,096 of 262,144 cells reached, eight columns listed;
       the planted bit at ``A_DOUT[63]`` passes and is reported untested.
   * - R39
     - With the reset ports inactive, ``test_mode`` at 1 and ``scan_en``
       at 0, a solver finds a register's reset pin stuck inactive
       untestable, and counted as redundant such faults would leave the
       denominator.
     - serious
     - Each reset port has patterns of its own within the timed recovery
       and removal, redundancy is proved with ``test_mode``, ``scan_en``
       and the reset ports free, and faults untestable only under the
       protocol form a class that stays in the denominator.
     - The class table of ``make dft-generate``; the reset patterns in
       the serial run of ``make dft-validate``
     - Run 030: three reset patterns, run serially; 259 faults untestable
       under the test constraints, 437 redundant.
   * - R40
     - March C- is 5,120 loads of 742 shifts, which serially would take
       one to two hours of simulation and repeat for every planted macro
       fault.
     - serious
     - The memory patterns and their planted runs load in parallel, which
       the chain test justifies; the chain test, one March element over
       four addresses, the reset patterns and a sample of the stuck-at
       patterns shift serially.
     - ``make dft-validate``, run times in the run record
     - Run 030: the whole memory test in one parallel run of 288 s and
       the validation in 317 s at eight simulations side by side; 12
       memory operations and 24 patterns of the stuck-at file shift
       serially.
   * - R41
     - With one solid data background every write sets all bits of a word
       alike, so coupling between bits of one word is never excited
       against the victim's state.
     - serious
     - A second background of alternate bits and its complement, and
       planted coupling faults inside a word and between words.
     - ``make dft-memory-selftest``, ``make dft-validate-selftest``
     - Run 030: the coupling inside a word is first seen in the second
       background (pattern 3,508); both coupling classes fail the
       gate-level run.
   * - R42
     - Patterns that drive or compare the host stream, APB,
       ``epoch_strobe`` and output-channel ports cannot be applied in the
       chip, where those ports face the host-interface and DAC interface
       blocks, and faults seen only there would count as detected.
     - serious
     - Functional inputs held at 0, functional outputs masked, boundary
       faults in their own class, and the chip's registers that must be
       on its chains named in the integration notes.
     - The class table of ``make dft-generate``; the STIL's signal
       groups
     - Run 030: 542 faults in the class, all at the top; the STIL holds
       the functional inputs at 0 and never compares the outputs.

Also noted: R40's estimate rests on the bench's run times. The pattern
bench shifts at about 0.2 ms a cycle on the routed block, so a whole serial
pass of the memory test would take about 13 minutes. The parallel loads
are kept, since every planted macro model repeats the whole test.

10 Points the reviews could not show
====================================

The following table settles the points that the review suspected but
could not show.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Point
     - Outcome
   * - Whether 192 bits hold the accumulators, coefficients at a useful
       resolution, the gain terms and the chip state
     - They do, with the second-order terms applied every 1,024 frames
       and no chip state (specification sections 5.2 and 7.1). The error
       bounds over a one-second segment are 0.03 chip and 0.007 cycle.
   * - Whether the top's ``clk_core`` flops fit two chains of at most
       1,000 flops
     - They do not. The top's 2,966 ``clk_core`` flops form four chains
       of 741 and 742 (floorplan, section 5).
   * - Whether the west strip carries four write paths and the trunk
     - Not at the width of its own cells (R14). The strips are widened for
       the buses, and 12 to 24 gcell edges stay one track over the reduced
       capacity (runs 014 and 015).
   * - Whether trunk nets show short Metal2 or Metal3 wires at buffer pins
     - They did, as Metal3 jogs at the top's buffers (run 008) and a
       single-width Metal4 run at the partition's branch buffer (run 013).
       On the 2:1 top the trunk lines passed through buffer inputs and
       lost the tracks over them to other nets, and the report failed on
       three short runs (run 015). Every trunk pin now ends a wire of its
       net, clear of the supply grid's via columns, the trunk nets are
       routed alone before the whole route, every run on Metal4 and
       Metal5 takes the trunk's width, and the report passes on both
       levels.
   * - Whether first-generation bursts need the residual carrier of their
       standard
     - They get one: biphase-L bursts are a phase modulation of
       +/- 1.107 rad with a residual carrier (section 7.2).

11 Proposals not taken
======================

A derate of 10% at the slow corner only and 5% elsewhere was proposed.
The sign-off command holds one derate figure for every corner, so 10%
stands everywhere, which is tighter than the aging rule alone.
