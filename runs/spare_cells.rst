Spare cells and the top's repair buffers
========================================

Runs ``spare_cells``: spare cell clusters added to both levels in a stage
after placement, and the top's repair buffers read by cause, on the frozen
RTL of commit 22c1bcc. Every figure below is from the build of release 1.2
(commit eefdb8b, whose layouts the release run rebuilt byte for byte), from a
working build of an earlier commit between 9568986 and eefdb8b, or from a
build of release 1.1 (commit 3aea379), where it says so. Sign-off of the final layouts is in run
``release_1_2``.

Spare stage
-----------

The stage (``05_spares``) reads the placed database, sets out each cluster
at half density around its centre, connects it, shares its ties and
legalizes. The tile's equivalence proof in CI runs on its netlist. It proved
the first form of the spares (enables on tie cells, gates on the clock port)
EQUIVALENT in 167 s; with the hold flops and the gates behind the root gate
it ended inconclusive on a control hazard after 29 minutes, and passes in 3
minutes with the job's control rule off.

=======================================  ================  ================
Figure                                   Tile              Top
=======================================  ================  ================
clusters                                 4 general         2 register, 5 general
spare cells                              224               430
legalizer's largest move                 21.5 um           77.8 um
farthest cell from a cluster             317.5 um          471.3 um
reach stated (stage fails beyond)        320 um            480 um
farthest cell in the channels            none              1,123.9 um
=======================================  ================  ================

The spares take 4,035 um2 of a tile's 285,548 um2 of cells, which fill 71.2%
of its rows against 70.7% in release 1.1, and 7,468 um2 of the top's
427,805 um2.

Both of the stage's own checks were seen to fail once on a bad plan: the
tile with a reach of 300 um (``a cell lies 316.1 um from the nearest spare
cluster, beyond 300.0 um``) and the top with an eighth cluster put in the
channel between the southern tiles (``spare cell spare_c7_dff0 lies in the
excluded box``).

Clock gate enable
-----------------

The first working build tied each spare clock gate's functional enable low
with a tie cell. Sign-off's ``constrained`` check then failed in both modes on 4
endpoints in the tile, the scan data pins of the chain flops after the
spares::

    fail endpoints/func: 4 endpoints are unconstrained: g_unit[0].u_unit.g_micro[1].x_q[4]$_DFF_P_/SCD, ...
    fail endpoints/shift: 4 endpoints are unconstrained: ...

A session of the open timer on the routed tile showed the cause. With the
enable pin at a constant 0 the gate passes no clock, even in shift mode with
its test enable at 1, where the cell does pass it:

======================  =====================  ==========================
Enable pin of the gate  Test enable, mode      Clock at the spare flops
======================  =====================  ==========================
tie cell (0)            1, shift               none
tie cell (0)            0, func                none
``scan_en``             1, shift               clk
open                    either                 clk
flop held in reset      either                 clk
======================  =====================  ==========================

The enable is now held low by a flop of the cluster on the free-running
clock whose reset pin is tied active. Its output is 0 in silicon, while the
timer sees a register and times the spare flops in both modes. The tile's
``logic`` and ``timing`` groups then passed (``constrained`` 19 of 19).

Clock of the tile's spare gates
-------------------------------

The first release candidate hung the tile's spare clock gates on the
free-running clock, as the top's are. Every data register of the tile sits
behind the tile's root clock gate, so the qualification patch then had to
move the spare gate's clock pin under the root gate as well, a new branch of
about 220 um on a built leaf, for the spare flop to be clocked exactly as the
bit that it replaced. The gates now hang behind the root gate from the start,
and the patch only moves the gate's enable (run ``eco_qualification``).

Other changes that the spares needed
------------------------------------

* The parasitics checks of the views, the hand-off read-back, the flat
  timing and the power runs counted the spares' open outputs as drivers
  without parasitics (252 in the top). They now let off exactly those pins;
  a parasitics file with one net taken out still fails.
* The top's clock tree stage moves the stream-ready registers up their
  branch. One build's moves emptied a leaf (``clkbuf_leaf_48_clk``), whose
  buffer then had no load and no parasitics, and the views stopped. Such a
  buffer is now removed.

Repair buffers of the top
-------------------------

An instrumented copy of release 1.1's build wrote the layout after every
repair command, so each of its 5,063 repair buffers could be traced to the
step that made it and to the net tree that it serves.

=============================================  ==========  =========  ====================
Step (stage)                                   Inserted    Removed    Repair cells after
=============================================  ==========  =========  ====================
timing-driven global placement (05)            3,104       0          3,104
design repair at 0.6 ns slews (05)             1,981       0          5,085
setup repair (05)                              1,677       1,977      4,769
design and setup repair (07)                   191         266        4,693
design and setup repair (08)                   709         335        5,063
=============================================  ==========  =========  ====================

=============================================  ========  =========================================
Tree                                           Buffers   Cause
=============================================  ========  =========================================
``scan_en``, 4,249 pins                        1,120     timed at the core clock in the layout
projector logic                                821       band select and multiplier operands
register port write data and decode            749       64 pending entries a bit
reset, 2,323 pins                              527       chains up to 26 deep
pixel input logic                              423
logic rebuilt by setup repair                  349       replaces synthesized gates
factor drain, centering, sample bus, others    1,074
=============================================  ========  =========================================

The kit's fanout limit of 8 alone needs 1,562 of them. By place, 3,284 stand
in the west column and the input strip, 627 in the band north-west of the
array, 507 east of the keep-out and 425 in the channels.

Two causes were found in the settings. Timing-driven global placement
buffers the netlist in passes and kept the trees of its early passes, made
while the cells were still heaped. They crowded the channels, and setup
repair rebuilt many of them, but only where some path failed. And the layout
times ``scan_en`` at 133 MHz (its flow constraints leave it free, to see the
shift paths), so its tree to 4,249 pins was rebuilt for speed at each stage,
although sign-off holds it constant in every mode. Each idea was judged at
global route on three placements (seeds 1, 2 and 3 of the placer).

===============================================  ===============  =========  =============  ==============
Trial (global route of the tree stage)           Overflow at 06   Setup 08   Repair at 08   Hold buffers
===============================================  ===============  =========  =============  ==============
release 1.1                                      0, 7, 2          +0.04      5,063          290
placer keeps its late buffers only (taken)       0                -0.09      4,568          268
scan enable given five cycles in the layout      6                -          5,040 at 05    -
both                                             0, 0, 0          +0.52      4,436          305
placer keeps no buffers, scan enable relaxed     2                +0.45      3,837          372
as above, slew target 1.0 ns                     1                +0.27      3,602          362
===============================================  ===============  =========  =============  ==============

The placement now keeps only the buffers of the placer's passes below 20%
overflow. On a spared netlist that had overflowed by 68 gcell edges with the
early trees, the global route had none. Release 1.2's routed top holds 4,760
repair and 413 hold buffers (5,063 and 458 in release 1.1). A multicycle path
on ``scan_en`` in the layout's constraints would save about 600 more, but it
rests on the tester changing scan enable only between shift cycles, which no
testbench yet asserts, so it was not taken. The reset tree and the register
port's write data fan-out to 64 pending entries follow from the frozen RTL.

Crossing of the channels
------------------------

The spares stay out of the channels, but adding them changed the top's
netlist and placement a little, and the global route at the crossing, which
was marginal in release 1.1, overflowed by 1 and then by 68 gcell edges on
two such netlists while the placer kept its early trees. With only its late
buffers kept, the crossing compares with release 1.1 as follows (the
tightest area is a square of 28.8 um).

=========================================================  ==============  ==============
After placement                                            Release 1.1     With spares
=========================================================  ==============  ==============
gcell edges over capacity, global route stage              0               0
tightest area of the global route                          115%            108%
congestion map, gcells of the channels near the crossing   15 of 256       9 of 256
at 95% or more (worst 100%)
total wire length at the global route stage                2,228,335 um    2,173,759 um
=========================================================  ==============  ==============

The congestion map is the open router's own global route of the placed
layout (``make top-pictures``), since the layout's router draws none.

Own checks on the spared build
------------------------------

Before the placement change, the own checks ran on a spared build with the
global route's overflow let through: every chain shifted through its spares
(tile chains of 598, 582, 582 and 599 flops, top 2,170 shift cycles), 93.30%
of the flops were behind gates (tile 92.39%), and flat timing passed in both
modes at both corners. They ran again in the release run.

Not done
--------

* No detailed routing or sign-off of the rejected trials: they were judged
  at global route only.
* The cause of the extra hold buffers with the relaxed scan enable on seed 2
  (526) was not traced.
