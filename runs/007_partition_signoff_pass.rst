.. ===========================================================================
.. 007_partition_signoff_pass.rst : whole sign-off run of the partition
.. ===========================================================================

==============================================
Run 007: partition sign-off pass
==============================================

Run 006 ended SIGNOFF OPEN with one item: the structure check found
``test_mode`` unread in the partition. The partition keeps the scan ports
of the plan, but its reset arrives synchronized from the top, whose reset
synchronizers take the test-mode bypass, so nothing inside reads it. The
configuration now allows that input with this reason, and the pending
list is empty.

The whole run of ``signoff/beacon_group.toml`` on the routed partition of
commit ``48731ce`` ended as follows::

    PASS  lock         2 of 2 items passed
    PASS  slack        42 of 42 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS beacon_group: 29 passed; not applicable: frozen, rebuilt,
    levels, goals, faults

The following table gives its main figures.

================================= =================================
Figure                            Value
================================= =================================
Setup slack, slow / typical /     +0.958 / +2.026 / +2.607 ns
fast (func)
Hold slack, slow / typical /      +0.239 / +0.123 / +0.044 ns
fast (func and shift)
Clock latency, skew (slow)        1.195 ns, 0.141 ns
Clock slew at typical             90.5 ps
Port skew                         0.074 ns
Power, static drop                12.9 mW, 0.05% (0.64 mV)
Cells: synthesized, placed        9,787, 13,791
Router violations, DRC markers    0, 0
Coverage, mutants                 100% lines, 99.0% branches;
                                  86.7% of 30, 90% of 20 control
================================= =================================

The run was made in a clean clone with the build folder of the working
copy, so that the bench read the committed testbench. Its mutant
survivors (the mode table of beacon 31, bit 9 of the phase accel, two
conditions of the message window, one accumulator entry's enable and the
host-write arbitration of one macro port) are handed to the testbench for
better tests.
