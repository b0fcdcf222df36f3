Rotation tile: clock tree slew
==============================

The first tree was built with clusters of 8 sinks, a skew bound of 0.15 ns
and a slew aim of 0.25 ns at the slow corner. Setup and hold were met after
repair, but the clock pins were too slow for the sign-off limit of 150 ps at
the typical corner, which the tree builder never sees because only the slow
and fast libraries are loaded.

::

   [INFO CTS-0901]  Latency 2086.1 - 2209.6 ps, skew 123.5 ps, largest slew at a register 244.3 ps
   pins 3395 worst clock pin slew 0.162152 at g_unit[0].u_unit.g_micro[7].tag_q[5]$_DFF_P_/CLK   (typical)

The slow-to-typical ratio of the slew is about 1.5, so we aimed the tree at
0.18 ns. It took 27 more buffers and came out shorter, because the builder no
longer stretched the leaves to their limit.

=========================  =============  =============
                           aim 0.25 ns    aim 0.18 ns
=========================  =============  =============
clock buffers              702            729
latency, slow (ns)         2.09 to 2.21   1.64 to 1.75
skew by the builder (ps)   124            114
slew at a register, slow   244 ps         180 ps
clock-pin slew, typical    162 ps         120 ps
setup after repair, slow   +0.56 ns       +0.40 ns
hold after repair, fast    +0.10 ns       +0.10 ns
=========================  =============  =============

Both runs used the first floorplan, with the drain port on the north edge.
The typical slew was read on placement estimates. Sign-off later measured
113 ps on the routed tile, and 109 ps after the drain port moved to the
east edge.

The stage stops when a net breaks the fanout limit of 8 after repair. That
check was run once on the database without a tree (the tree builder's line
taken out of a copy of the script) and stopped as it should:

::

   Error: cts_without_tree.tcl, 51 fanout limit broken after the tree:
   clk                                       8    253   -245 (VIOLATED)
