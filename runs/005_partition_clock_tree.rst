.. ===========================================================================
.. 005_partition_clock_tree.rst : partition trunk, clock tree and repair
.. ===========================================================================

==============================================
Run 005: partition clock trunk and clock tree
==============================================

The placed partition of run 003 (span 6, 12,335 placed cells) was given
its clock trunk and tree. Two ``sg13g2_buf_16`` trunk buffers stand in the
row under the clock pin, one at the west core edge and one at the centre
of the logic band (x = 857.76 um, y = 309.96 um). The trunk net between
them, 854 um long, and the pin's own net carry a non-default rule of
double width and spacing (0.40 um on Metal4 and Metal5), and both are held
with ``set_dont_touch``. The 791 clock pins were moved from the port's net
to the branch buffer's output, which is the tap of the tree.

The first tree was built with ``-clk_nets`` on the tap and on the outputs
of the 31 clock gates, as the closing notes describe for an own trunk.
Each net then got a balanced tree of its own, but the trees were not
balanced against each other. The registers behind the gates came about
1.3 ns after the memories and the free registers at the slow corner::

    0.744         network latency u_schedule_sram.u_macro/A_CLK
            2.084 network latency u_stepper.u_line.q[11]$_DFF_PN0_/CLK
    0.744   2.084 latency
            1.340 skew

Built from the clock's source with the trunk held, the tree builder keeps
the trunk and roots the tree at the tap. It then balances the gated
branches against the rest, and buffers below every gate. A tree built on
the tap net alone left the gates driving up to 191 pins, with 7.7 ns
edges. The flow keeps the build from the source.

The following table gives the tree at the slow corner on estimated wires,
as the builder reports it.

============================== =================== ===================
Figure                         Trees net by net    Tree from the source
============================== =================== ===================
Insertion delay                0.35 to 0.84 ns     1.08 to 1.27 ns
                               by tree             (with the trunk)
Skew, registers and memories   1.34 ns             0.19 ns
Worst slew at a clock pin      142 ps              154 ps
Largest clock net fanout       8                   8
Clock gates without buffers    0                   0
============================== =================== ===================

Leaves were built with a clock transition limit of 0.2 ns in the stage,
and the skew bound of the tree builder is 0.2 ns. The tree has 290 leaf
buffers in 6 to 7 levels.

Setup and hold were then repaired at the slow and fast corners together,
with the memories' views in both, after the constraints were read again
with the tree built. The memories' clock pins carry 0.1 ns more hold
uncertainty during repair, and every other endpoint a hold margin of
0.03 ns. The following table gives the figures on estimated wires.

============================= ================ ================
Figure                        After the tree   After repair
============================= ================ ================
Setup WNS, slow               +0.345 ns        +0.348 ns
Setup TNS, slow               0                0
Hold WNS, slow                -0.851 ns        +0.167 ns
Setup WNS, fast               +2.249 ns        +2.250 ns
Hold WNS, fast                -0.422 ns        +0.031 ns
Placed cells                  12,711           13,414
Utilization                   -                58.76%
============================= ================ ================

Only the functional constraints are read in the flow. The scan flop's
checks at its scan input carry no condition, so the scan paths are timed
and repaired there too. Sign-off's shift mode (run 006) found the same
hold slack as the functional mode.
