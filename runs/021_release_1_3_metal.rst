.. ===========================================================================
.. 021_release_1_3_metal.rst : metal-only change of release 1.3 on release 1.2
.. ===========================================================================

=====================================================================
021 Release 1.3: STATUS.REVISION, as a metal-only change
=====================================================================

1 Change
========

Release 1.2 changed the block's netlist and its behaviour in test (runs
019 and 020), yet software and a test program read the same ID and STATUS
from every release. Release 1.3 makes STATUS bits 15:8 REVISION, 0x13
(``eco/revision.patch``, on a copy of ``register_bank.sv`` after release
1.2's patch), as the block's first metal-only change, with release 1.2's
spare cells at the top. The RTL, bench, model and the flows of releases
1.1 and 1.2 stay as they are. The change reads release 1.2's final top
database and writes only under ``build/metal`` (``eco/metal.mk``). Its
stage is ``eco/metal_eco.tcl`` and its fill step ``eco/metal_fill.tcl``.

This run built releases 1.1 and 1.2 again in a new working build (their
DEFs equal run 020's) and then release 1.3 on top of them, at commits
``2c081e9`` to ``8d13a9f``, whose stage, scripts and configuration the
release commit ``a77f47f`` keeps; it changes only the order in which a
parallel ``make signoff`` reads the final stages' files.

2 Metal-only stage
==================

``eco/revision_nets.py`` evaluates every net of the register bank's
access logic over its fifteen inputs in release 1.2's routed netlist and
finds two pairs of nets ``a``, ``b`` with ``a & ~b`` equal to the term
``take & ~access_write & (access_address == 1)``: ``a`` is ``_1130_``, the
decode of address 1, and ``b`` is ``_1139_`` or its buffered copy
``net22416``. It also shows that each old data net is 0 wherever the term
is 1. The stage then chose the spares with the least wire, counted from pin
to pin (1,670 um), and made these connections.

=================== ============== ==================== ==========================================
Spare               Kind           Place (um)           Role
=================== ============== ==================== ==========================================
``spare_mux2_1_20`` sg13g2_mux2_1  50.40, 2305.80       term = ``_1130_ & ~net22416`` (``A1`` tied)
``spare_xor2_1_20`` sg13g2_xor2_1  111.36, 2305.80      ``response_data[8]`` = ``_1207_`` ^ term
``spare_mux2_1_19`` sg13g2_mux2_1  50.40, 2245.32       ``response_data[9]`` = ``_1213_`` \| term
``spare_mux2_1_21`` sg13g2_mux2_1  111.36, 2426.76      ``response_data[12]`` = ``_1229_`` \| term
=================== ============== ==================== ==========================================

The three flops' old data nets are two-pin nets from a ``nand2`` beside
each flop, wholly on Metal1 and Metal2, so the branch that reached each
data pin was the whole wire (3, 7 and 3 elements), and each new connection
starts at the old driver's pin. The tie wires of the four spares were cut
whole (10, 11, 10 and 8 elements), and ``spare_mux2_1_20``'s ``A1``, which
stays tied, was routed anew. The following table gives the stage's figures
(``build/metal/fayette_core/route/12_1_metal.rpt``).

=================================== ======================================
Figure                              fayette_core
=================================== ======================================
Cells added, removed, moved,        0, 0, 0, 0
resized
Spares used, left                   4, 293 (24 mux2, 26 xor2, 27 of
                                    each other kind)
Nets routed (new or with new        10 (4 new), 3 more only cut
pins), nets only cut
Nets rerouted (sign-off's count)    14
Wire elements cut                   52
New wire, Metal2 / Metal3           1,219.8 / 271.9 um
Wire removed, Metal2 / Metal3       23.5 / 5.8 um
New wire, Metal1 and from Metal4    0
Slowest changed net (slow corner)   0.457 ns (``_1130_``)
Router violations, antenna,         0, 0, 0
wiring faults
Fill of Metal1 to Metal3 removed    164,195 shapes
Step times: start state, choice,    1.0, 0.0, 0.2, 0.6 s
connections, cut
Detailed route, checks, comparison, 1.4, 0.4, 0.6, 2.7 s
extraction
=================================== ======================================

New wire by net, with the slowest slew at its pins (slow corner):
``revision_term`` 253.6 um 0.433 ns, ``revision_data_8`` 163.6 um 0.425 ns,
``revision_data_9`` 256.0 um 0.288 ns, ``revision_data_12`` 125.5 um
0.173 ns, ``_1213_`` 256.4 um 0.379 ns, ``_1207_`` 165.7 um 0.321 ns,
``_1229_`` 127.7 um 0.239 ns, ``_1130_`` 70.0 um 0.457 ns, ``net22416``
69.7 um 0.220 ns, ``spare_mux2_1_20_low`` 3.7 um. The picture
``runs/pictures/fayette_core_metal.png`` shows these wires over the west
strip, with the four spares and the ``response_data`` flops.

3 Fill and final stage
======================

The fill step ran release 1.1's fill stage with only Metal1 to Metal3
filled again (5 s): no changed net was over the 0.6 ns bound, 808 clock
nets and 8 trunk nets were kept clear, and the fill from Metal4 up stayed
as it was. Metal1's fill came out as release 1.2's; Metal2 and Metal3
changed near the new wires. ``eco/compare_layers.py`` on the filled and on
the final DEF against release 1.2's:

============ ========== ========== ==========
Layer        Release    Release    Elements
             1.2        1.3        differing
============ ========== ========== ==========
Metal1       57,030     57,030     0
Metal2       207,937    207,908    543
Metal3       145,622    145,643    247
Via1         109,200    109,201    39
Via2         105,210    105,253    55
Via3 to      unchanged  unchanged  0
TopMetal2
Cells, ports 91,390,    91,390,    0
             302        302
============ ========== ========== ==========

``eco/compare_gds.py`` on the two GDS files (flat XOR by layer and
datatype, and labels) finds differences on Metal2 drawing and fill, Via1,
Via2, and Metal3 drawing and fill, and on no other layer.

4 Sign-off
==========

``signoff run signoff/fayette_core_metal.toml``: 32 checks passed, with
frozen 15 of 15 (ports, placement, clock tree, pins, pin order, outline,
base layers and each of the eight held layers with 0 changes), goals 12 of
12 (cells added, removed, moved and resized 0, nets rerouted 14, power
58.462 mW within 1% of release 1.2's), levels on release 1.2's partition
run, drc with the kit's main, extra and density rules, lvs, and the bench,
gatesim, coverage and mutants of the patched RTL and bench. The record
check failed, since ``runs/signoff.csv`` had no rows for the new
configuration: ``--record --only bench,size,placement,routing,power,slack,
exceptions,constrained`` and ``--record --only bench,goals`` wrote them.
Release 1.2's runs in the same build: ``beacon_group_eco`` PASS (32),
``fayette_core_eco`` PASS (33).

5 Project checks
================

* Equivalence: the routed top, partitions boxed, proved equal to the
  patched RTL (688 points). The sweep against release 1.2's RTL compared
  688 points, left 0 unread and 0 undecided, and found exactly
  ``response_data[8]``, ``[9]`` and ``[12]`` unequal. Its self-test passes
  on release 1.2's routed top against the patched RTL and fails on release
  1.2's own RTL, on a fourth point, on an undecided point and on a missing
  list.
* Bench: the patched bench passes all 12 runs on the patched RTL and on
  release 1.3's routed top (gate level, four-state), and fails all 12 on
  release 1.2's RTL and routed top, each at its first STATUS read
  (``REVISION is 00, 13 expected``).
* Scan shift through all 22 chains of release 1.3's routed top, and the
  memory idle check (60,180 macro edges, ``A_MEN`` 0 at every one), pass.
* Flat timing and clock, utilization, total IR drop and goals pass: setup
  +0.793 ns (func, slow) and +2.598 ns (shift and capture, slow, at
  ``response_data[9]``), hold +0.037 ns (fast), +0.052 ns between the
  levels, removal +0.047 ns; skew 0.369 ns, insertion 1.828 ns; drop VDD
  0.083%, VSS 0.097%.
* Current density passes at the worst power case (func, fast, 72.92 mW);
  the tightest margin is 40.7%, as in release 1.2. The trunk report passes
  (12 nets, 0 failing segments). The hand-off views of release 1.3 are
  within +0.008 ns of flat timing at the top.

6 Against release 1.2
=====================

Power by corner and mode (``make metal-power-compare``) moves by at most
0.01% at every corner and mode of both levels: func 40.462, 49.494 and
61.749 mW at the slow, typical and fast corners (release 1.2: 40.461,
49.494, 61.748).

Worst slack (``make metal-timing-compare``) moves by at most 0.3 ps at
every mode, corner and check but setup in shift and capture, whose worst
endpoint is now ``response_data[9]``: +3.159 to +2.694 ns at the slow
corner (-465 ps), +4.879 to +4.616 ns at the typical and +5.846 to +5.696
ns at the fast corner. 201 endpoints fall by more than 10 ps, all setup,
none hold. Each is traced to the nets on its path whose extraction changed
between the two sign-off runs (261 nets at the slow corner): the largest,
``response_data[8]`` and ``[9]`` in func at the slow corner (830 and 823
ps), to ``revision_data_8`` with ``_1207_`` (+24.9 fF) and to
``revision_data_9`` with ``_1213_``; 90 epoch-timer paths to ``_0873_``,
which gained 2.3 fF of coupling to ``revision_term``; 52 register-bank
paths to ``net22416`` (+7.3 fF). The timer's paths read the kit's copy of
the cell Liberty, a later revision than sign-off's, so its slack lies up
to 0.2 ns below sign-off's; each path is taken through sign-off's
startpoint.

7 What failed on the way
========================

* The router moved a neighbour (``_1126_``) to make way for the new
  connection of ``_1130_``. Marking the other nets ``dont_touch`` did not
  hold them; marking them special for the detailed route, and clearing the
  mark after it, did.
* The first cut kept the tie wire of ``spare_mux2_1_20`` to its tied
  ``A1``, which ran over ``A0`` and ``S`` and left the router no access to
  them; the router then changed the kept wire. A used spare's tie wire is
  now cut whole and the tied pins routed anew.
* The first branch cut stopped at a via on the lost pin that two segments
  met at; the cut now takes what lands on the pin and then every element
  that joins no kept pins that the rest does not.
* The Metal1 to Metal3 fill of release 1.2 shut in the spares' pins, and is
  now removed before the route.
