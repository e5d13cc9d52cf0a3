.. ===========================================================================
.. 010_top_signoff_pass.rst : trunk fix and whole sign-off pass of the top
.. ===========================================================================

==============================================
Run 010: top trunk fix and sign-off pass
==============================================

Run 009 left the top open on 19 unread APB inputs and with one failing
trunk segment. The inputs are now listed under ``[[allow]]`` with their
reason: every register holds at most 16 written bits at a word address,
and an access starts on ``apb_psel`` alone.

The trunk segment was a 0.44 um Metal3 step between stacked vias where
``clock_spine_north`` enters the feed buffer of ``u_group3``. The wire of
the tree under ``u_epoch_timer.u_offgrid_gate``, three rows below, held the
spine's Metal4 position, so the spine came down beside the pin. With that
feed buffer one site west the step became a 0.20 um via landing::

    before  FAIL trunk: 16 nets, 1 failing segments
    after   PASS trunk: 16 nets, 0 failing segments

Three other placements (a keep-out around the feed buffers, every feed
buffer one site west, a rule on nearby clock pins) each moved the jog to
another trunk buffer, so only the one buffer moves.

The whole run of ``signoff/fayette_core.toml``, with ``--record``, on that
layout ended::

    PASS  levels       1 of 1 items passed
    PASS  goals        5 of 5 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          10 of 10 items passed
    SIGNOFF PASS fayette_core: 30 passed; not applicable: frozen, rebuilt,
    faults, record

The following table gives its figures and those of the project's flat
checks on the same layouts (the partition from run 007).

===================================== ==========================================
Figure                                Value
===================================== ==========================================
Setup slack, slow / fast (func)       +1.500 / +3.303 ns
Hold slack, slow / fast (func)        +0.198 / +0.026 ns
Setup slack, slow (shift)             +1.957 ns
Clock latency, skew (top registers)   1.606 ns, 0.343 ns
Clock slew at typical, port skew      93.1 ps, 0.254 ns
Power, static drop                    57.4 mW, 0.125%
Cells: top synthesized, top placed,   23,086, 30,646, 60,909
all levels' logic cells
Die                                   2,181.60 x 2,646.00 um
Router violations, DRC markers        0, 0
Coverage, mutants                     100% lines, 99.5% branches; 96.7% of 30,
                                      90% of 20 control
Flat setup, slow (func / shift)       +0.837 / +1.641 ns
Flat hold, fast (func and shift)      +0.0024 ns
Flat paths between the levels         psum_data: setup +4.99, hold +0.197 ns;
                                      hw_*: setup +4.57, hold +0.031 ns
Flat insertion delay, skew (slow)     1.776 ns, 0.424 ns (10,770 sinks)
Static drop of both levels            VDD 0.115%, VSS 0.150%
Scan shift                            26 chains pass (4 in the partition, 22 at
                                      the top through routed netlists)
===================================== ==========================================

The flat hold slack at the fast corner is +0.0024 ns, against +0.026 ns in
the top's own run, because the top sees the partition only through its
timing view. It passes with almost no margin, which is listed as a
weakness.
