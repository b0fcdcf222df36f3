Rotation tile: whole sign-off passes
====================================

Run ``tile_signoff_pass``, commit 3427c20, ``signoff run
signoff/rotation_tile.toml -j 4`` on the routed tile of run ``tile_signoff``
(drain port on the east edge). It took 30 minutes.

The run before it, at commit 801b135 with ``--record``, judged every check but
failed seven of them, each only because a pending row had nothing left under
it: the testbench now built, and with it bench, coverage, mutants, gatesim,
power and ir passed, and the record row was written. The rows were removed and
the figures committed in ``runs/signoff.csv``. This run then passed:

::

   PASS  slack        42 of 42 items passed, 434 s
   PASS  bench        13 of 13 items passed, 504 s
   PASS  lvs          9 of 9 items passed, 759 s
   PASS  coverage     3 of 3 items passed, 973 s
   PASS  gatesim      20 of 20 items passed, 1516 s
   PASS  power        3 of 3 items passed, 1545 s
   PASS  ir           2 of 2 items passed, 1593 s
   PASS  drc          3 of 3 items passed, 1672 s
   PASS  mutants      2 of 2 items passed, 1783 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS rotation_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults

====================================  ====================
Figure                                Value
====================================  ====================
setup slack, slow corner              +0.591 ns
hold slack, fast corner               +0.090 ns
clock latency, skew, slew (typical)   1.488 ns, 148 ps, 109 ps
power, full-load workload             42.05 mW
static IR drop, fed over Metal5 pins  0.09% (1.10 mV)
cell area, core utilization           469,501 um2, 68.9%
synthesized cells                     26,508
====================================  ====================

The drop is computed with the tile fed over all of its Metal5 straps, which is
how the sign-off command feeds a block. At the top the tile is fed where the
TopMetal1 straps cross its Metal5 pins, so the tile's own share of the 3%
budget must be confirmed with those feed points at the top.
