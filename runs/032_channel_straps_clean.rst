.. ===========================================================================
.. 032_channel_straps_clean.rst : channel straps 6 um apart, clean make signoff
.. ===========================================================================

=====================================================================
032 Channel straps 6 um apart: make signoff, clean
=====================================================================

1 Cause
=======

A check of the top's GDS (commit ``769b765``) with the kit's space rule
beside wide TopMetal2 lines (SG13G2 layout rules, TM2.bR: beside a line
wider than 5.0 um, over a parallel run of more than 50.0 um, the space is
at least 5.0 um) found three markers, at (908.46, 774), (908.46, 1542)
and (908.46, 2310) um, in all four top configurations. Each is a pair of
TopMetal2 straps 6 um wide and 1,591.6 um long (x = 112.66 to 1,704.26
um) that the grid generator had put into a channel between the
partitions at the layer's plain minimum space of 2 um, ``VDD`` at y =
767 to 773 um and ``VSS`` at y = 775 to 781 um in the first channel. The
generator adds them because none of the top's straps, which cross the
partitions at the partitions' strap places, lies in a channel, so the
TopMetal1 straps of the channel had nothing to join.

Sign-off's drc check runs the kit's deck with the recommended rules, and
reported nothing. The deck checks TM2.bR as a separation between all
TopMetal2 and a copy of the lines wider than 5 um, with shielding on, so
each wide line's own copy shields a pair of wide lines. On the GDS of
``769b765`` the kit's formulation gave 0 markers, and 6 (both directions
of the three pairs) with shielding off; on a small case it reports a 6 um
line beside a 4 um line, and not two 6 um lines.

2 Change
========

Commit ``d87350a``: the top's grid lays a ``VSS`` and a ``VDD`` strap of
its own in each channel, 6 um wide, 6 um apart (``channel_strap_spacing``)
about the channel's middle line, at the partitions' pitch of 768.18 um and
across the whole core (x = 20.16 to 1,881.60 um), with the TopMetal1 to
TopMetal2 vias of the rest of the grid. The generator then adds no strap
of its own. The new straps stand 6.54 um from the nearest strap above a
partition. The script fails if the partitions stand at different pitches
or if the pair does not fit its channel.

Commit ``71894a9`` adds the own deck ``signoff/decks/wide_line_space.drc``
to the drc check of every top configuration (``[decks] own`` in
``signoff/fayette_core.common.toml``): the space within TopMetal2 with the
rule's projection limit, kept where the region between the two edges
touches a line wider than 5 um. ``make own-decks-selftest`` (in ``make
ci`` and ``make signoff``) runs it on a GDS of cases and requires one
marker in each bad case's gap and none elsewhere, and requires its
verdict to fail on a variant of the deck that looks for 2 um; commit
``9d61f34`` adds the second bad case (a 6 um line beside a 4 um line).

3 Before and after
==================

The layout of ``769b765`` was built again in a build of its own: its top
DEF has run 031's digest (``d468fd3245a3b204``). The own deck gives the
following markers.

::

    769b765:  TM2.bR (112.66,773;1704.26,775)  (112.66,1541;1704.26,1543)  (112.66,2309;1704.26,2311)
    d87350a:  none

On the rebuilt top, the routed netlist is the same byte for byte, and the
DEF differs from ``769b765``'s only in the supply pins, the supply wires
and the fill (263,798 fill shapes against 263,918); every signal wire,
cell and via of a signal net is the same. The flow's final report gives
slow setup +1.320 ns and hold +0.186 ns as before and typical setup
+2.733 ns (+1 ps). The pictures ``runs/pictures/fayette_core_channel.png``
and ``fayette_core_channel_769b765.png`` (``make
channel-picture-fayette_core``, TopMetal1 hatched, TopMetal2 solid, x =
788.46 to 1,028.46 um, y = 733.43 to 813.43 um) show the first channel
after and before.

4 Make signoff from a clean checkout
====================================

A fresh clone of commit ``71894a9``, with an empty build folder and an
empty home, ran ``make signoff`` in 4 h 7 min (14,839 s; a CI run
and a drc run shared the machine for its first hour). The following
table gives what it printed.

=================================== ============ ============================================
Steps                               Time         Result
=================================== ============ ============================================
``signoff-partitions``              1,181 s      three partitions, SIGNOFF PASS each
``signoff-tops``                    2,194 s      four tops, SIGNOFF PASS each
the project's checks up to          8,002 s      77 passed, 4 failed, as listed below
``service-selftest``
release 1.5's service steps after   1,483 s      11 passed
it, eight at a time
release 1.6's production test       1,867 s      9 passed
``test-modes``,                     78 s         3 passed
``test-modes-selftest``,
``own-decks-selftest``
=================================== ============ ============================================

The four failed steps are release 1.4's listed misses, as in runs 027,
029 and 031: ``recovery-interface``, ``recovery-eq-release``,
``recovery-eq-selftest`` and ``recovery-timing-compare`` (126 budgeted
port paths 1.4 to 1.7 ps from sign-off and the 15 falls at the
partition's clock pin, 141 items). The run ends with ``ci: 106 passed,
4 failed``. The production test's generator gave run 030's digests
(``chains.txt`` ``5cf98f83``, ``stuck.pat`` ``eb407539``,
``faults.txt`` ``4bac5ad1``), twice. The run's ``own-decks-selftest``
is that of ``71894a9``, with one bad case; the one of ``9d61f34``, with
two, passed in CI on a clean clone of ``9d61f34`` (26 passed, 750 s).

The following table gives each configuration's verdict.

========================= ============================== =========== ========== =========
Configuration             Verdict                        Power (mW)  Setup (ns) Hold (ns)
========================= ============================== =========== ========== =========
beacon_group              PASS, 29 passed                13.173      +0.705     +0.061
beacon_group_eco          PASS, 31 passed                13.201      +0.704     +0.053
beacon_group_recovery     PASS, 31 passed                12.196      +0.685     +0.047
fayette_core              PASS, 30 passed                58.323      +1.628     +0.068
fayette_core_eco          PASS, 32 passed                58.461      +1.626     +0.068
fayette_core_metal        PASS, 32 passed                58.461      +1.626     +0.068
fayette_core_recovery     PASS, 32 passed                54.442      +1.626     +0.068
========================= ============================== =========== ========== =========

Sign-off's record check passes in every configuration. The partitions'
figures equal the committed record (``runs/signoff.csv``) to its six
digits. At each top, power is 0.0003 to 0.0004 mW lower and hold
0.007 to 0.008 ps lower than recorded; every other recorded figure is
equal. The record was not written again.

The drc check of each top configuration gives the following items.

::

    own/wide_line_space  pass  1 rules ran
    gds/wires            pass  0 shapes of the database are missing from the GDS
    gds/cells            pass  0 cells differ between the GDS and the database
    deck                 pass  ran 862 KLayout rules, density

and notes that the partitions are black boxes there, checked in their own
runs. The static drop of the top (ir check) is 0.046917% (0.563 mV) on
``VDD`` and 0.052167% (0.626 mV) on ``VSS``, each over its 31 pin shapes
on TopMetal2, in all four top configurations.

5 Layout digests
================

The following table gives the first 16 hexadecimal digits of the SHA-256
of each final DEF of this run. The partitions' equal run 031's; the tops'
are new.

============================================ ==================
DEF                                          SHA-256
============================================ ==================
``beacon_group/final/14_final.def``          ``0f502f389888246b``
``fayette_core/final/13_final.def``          ``9fc07379290863d4``
``eco/beacon_group/final/14_final.def``      ``7991f8db68906da6``
``eco/fayette_core/final/13_final.def``      ``6f05af55abef4335``
``metal/fayette_core/final/13_final.def``    ``eadc2f8af64df41a``
``recovery/beacon_group/final/14_final.def`` ``63bb301d302c3b06``
``recovery/fayette_core/final/13_final.def`` ``a73f5b20f4129778``
============================================ ==================

The base top's DEF equals that of the working build in which the change
was made. Its GDS has the same size as the working build's and differs
in 1,404 bytes, the write times in the structures' headers, so GDS files
are still not digested.

6 Not checked
=============

The derived tops (releases 1.2 to 1.4) were not compared with run 031's
layouts, which were no longer on the machine; their routed netlists are
proved equal to their RTL as before, and their held-layer and GDS checks
against the release before pass. Among the kit's metal rules this space
beside wide lines exists for TopMetal2 alone (the rule values of the
kit's deck), and the own deck checks only it. It does not run in the
partitions' sign-off, whose TopMetal2 holds fill of at most 10 um and no
strap; run by hand on the three partition GDS files of this run it gave
no marker.
