Area recovery of the top
========================

Runs ``area_recovery``: the top rebuilt in a smaller outline around the same
tiles, on the frozen RTL of commit 22c1bcc, with the tiles' timing views on
each corner's wires. The tile's layout is release 1.0's (its GDS and netlist
hash as in the release manifest). The flow scripts are those of commits
6980c57 to 3aea379; every figure below is from the working build of the
commit named, and sign-off of the final layout ran on commit 3aea379's build.
The review of this outline (block buffers standing at the west edge, the
die's derivation, the grid over standing memories and the clock plan) gave
the design review's findings R20 to R25.

Views on each corner's wires
----------------------------

The tile's and the top's views were written on nominal wires at every
corner. Sign-off extracts once with the kit's rules and times the slow corner
with the capacitance unit at 1.12 pF and the fast corner at 0.88 pF (read in
its parasitics files). The views now write their parasitics the same way
(``flow/common/corner_wires.tcl``), and the top's stages time each corner's
wires too: estimates with the kit's layer values scaled per corner, routed
wires extracted once and read per corner.

On release 1.0's floorplan the scaled views moved the top's routed setup
slack from +0.34 to +0.20 ns in the flow, and the worst path was again
``sco_tready`` into the score FIFO's output register, behind a
``sg13g2_dlygate4sd3_1`` of 0.61 ns at the slow corner that hold repair had
made of the port's own buffer. Its cause was twofold. The stages kept 0.15 ns
of hold margin on the global routes for every endpoint, where only the
SRAMs' inputs had needed it, and the registers that take the ready input
(``sco_tvalid``, the beat and count registers) sat on leaves 0.2 to 0.8 ns
after the mean clock arrival from which the input's window of 0 to 4.1 ns
counts. Both were mended at the cause: hold keeps 0.05 ns at every stage on
each corner's wires, and those registers hang on the tree net nearest the
mean arrival. On the new build the port buffer is a ``sg13g2_buf_2`` again,
``sco_tready``'s worst setup path has +0.543 ns in sign-off, and the only
hold cell on its paths is one ``sg13g2_buf_1`` on the branch to
``beat[0]``. ``fac_tready``'s paths have no hold cell at all, with +0.90 ns
of setup and +0.19 ns of hold in the flow's last stage.

Floorplan
---------

The 256x64 block buffers stand (R90) at the west edge, the pixel pins enter
between them, and the drain buffers stay flat beside the keep-out. In
release 1.0 each side of the keep-out held two flat buffers, and a flat
256x64 buffer with its halo beside the keep-out needed W >= 2,137 um. The
first placement at W = 1,900.80 um overflowed at the crossing of the channels (95
gcell edges, 151 tracks). The congestion report and the nets through the hot
gcells showed why: the factor drain's 32 write data registers stood below the
crossing, in the channel between the southern tiles, half way between the
tiles' drain ports and nothing, so every write data wire crossed the
crossing twice. Each change below was judged at global route.

==========================================================  ================  ==============
Change                                                      Overflow (edges)  Wire (um)
==========================================================  ================  ==============
first placement                                             95                2,100,499
channels within 120 um of the crossing held to 30% cells    656               2,173,125
channel between the eastern tiles closed to cells           218               2,143,411
as above, write side kept beside the drain buffers          138               2,163,938
write side beside the drain buffers, east channel open      2                 2,204,877
drain arbiter's region starting north of the crossing       0                 2,166,868
crossing closed to cells (taken)                            0                 2,177,611
==========================================================  ================  ==============

Holding the channels near the crossing to 30% of cells ran over by 1,027
tracks. Moving the drain arbiter's region a quarter tile further north (280
tracks over) or one channel width north (18 edges), and holding the
direction OR in the crossing as a region (37 edges, 2,521,022 um), made it
worse. A global
routing reserve of 12% in place of 15% still left 3 edges, so the overflow
where the channel between the northern tiles leaves the crossing exceeds the
layers' real capacity there, by one track in gcells that the tiles' edges
already narrow. It stays marginal: small changes of the netlist move it.
Giving the tiles' tied pins a tie cell each, which the flat timing check had
wanted, turned 0 into 7 edges, so the tie cells stay shared and the flat
timing check learned to accept the two reader warnings that shared tie nets
give (commit b876661).

Outlines
--------

Three outlines on the same netlist and scripts (commit 4abcfc0, with
``KEEP_OVERFLOW=1`` for the two that overflowed):

=======================  ==============  ==============  ==============
Figure at global route   W = 1,852.80    W = 1,900.80    W = 1,948.80
=======================  ==============  ==============  ==============
die (um2)                3,375,728       3,484,737       3,587,468
fill, strip and column   58%, 59%        51%, 51%        46%, 46%
wire length (um)         2,284,718       2,228,335       2,137,905
overflowed gcell edges   5               0               14
worst setup slack (ns)   -0.173          -0.078          -0.097
=======================  ==============  ==============  ==============

The overflow of all three lies at the top of the crossing and in the channel
between the northern tiles. W = 1,900.80 um was taken: the smallest outline
that ended global route without overflow. The narrowest one was not tried
further.

The floorplan check in CI now expects the block buffers standing in the west
column with their pins facing east and the drain buffers flat east of the
keep-out facing south. On a copy of the placed DEF with ``u_block_buffer0``
turned R270 and ``u_drain_buffer0`` turned MX it failed as it should::

    FAIL SRAM sides: 4 SRAMs, {u_block_buffer0.u_macro R270 has A_DIN[32] off its east edge}
      {u_drain_buffer0.u_macro MX has A_DIN[16] off its south edge}
    17 passed, 1 failed

Grid over the standing memories
-------------------------------

A standing memory's Metal4 supply strips run east-west. The first grid gave
the standing buffers TopMetal1 straps of their own in a macro grid, which cut
them off from the core's straps (``check_power_grid``: the buffers' VDD! and
VSS! parts cut off). With the core's straps alone, starting with VSS, the
new check of every strip found the 64 short VDD! strips of each block buffer
without a via (``128 memory supply strips have no via to the grid``), since
no VDD strap crossed the 38.8 um periphery band. The straps now start with
VDD, and all 608 strips of the four memories have vias. Sign-off's grid and
drop checks passed on the final layout.

Memory clocks and hold
----------------------

Release 1.0's stages kept 0.1 ns of hold margin at the clock tree stage and
0.15 ns on the global routes, because they timed nominal wires at the fast
corner, where sign-off takes the capacitance 12% lower, and the routed wires
then took 0.08 ns off the SRAMs' data inputs. With each corner's own wires
timed, the larger margin only bought delay cells on about 2,000 short paths
(scan data and the register port's copies between gated trees) that only
extraction differences could have broken. With the hold margin at 0.05 ns
the top's hold buffers fell from about 2,150 to 458.

Moving each memory's clock pin to a tree net about 0.6 ns earlier at the
slow corner (0.28 ns at the pin after its buffer, 0.11 ns at the fast
corner) cut the delay cells on the memories' write data from 233 to 165 and
gave the block buffers' read path 0.27 ns, but the read data then reached
registers on gated branches early, and the hold buffers rose to 564 while
the routed setup slack fell from +0.30 to +0.24 ns. It was not taken. A
0.9 ns move was worse still (1,020 hold buffers, +0.08 ns).

Routing and sign-off
--------------------

The routed top has every one of the memories' 1,056 signal pins wired (the
route stage's own count; all 1,056 are unwired on the global-route database,
where the count was seen to fail), no router violation and no antenna. The
kit's deck ran in sign-off on the routed top: ``drc`` passed.

::

    PASS  drc          3 of 3 items passed, 1843 s
    PASS  lvs          12 of 12 items passed, 765 s
    PASS  slack        42 of 42 items passed, 220 s
    PASS  ir           2 of 2 items passed, 856 s
    FAIL  record       21 of 26 items passed, 0 s
            fail die_area_um2: 3.4847e+06, recorded as 4.0173e+06 (within 8.03e+04)
    SIGNOFF FAIL sunflower_pca (not signed off): 31 passed; failed: record

Only the record failed, on the figures that the new outline moves, and they
were recorded (commit a0e37bc). The tile, run again with the new feed points,
gave SIGNOFF PASS (29 passed) and the same record. The flat timing check,
scan, reset, gating and power checks passed on the same build.

================================  =================  =================
Figure                            Release 1.0        This build
================================  =================  =================
die                               4,017,327 um2      3,484,737 um2
top setup / hold (sign-off)       +0.372 / +0.119    +0.543 / +0.090
flat setup / hold                 +0.512 / +0.106    +0.431 / +0.100
top power, slow corner            88.30 mW           88.40 mW
placed cells, top                 23,284             21,376
tie cells / hold buffers, top     2,524 / 1,280      508 / 458
repair buffers, top               3,950              5,063
wire length, top                  1,832,540 um       1,892,090 um
================================  =================  =================

The hold margin fell from +0.119 to +0.090 ns because the stages now keep
0.05 ns rather than 0.1 to 0.15 ns; the thinnest path is the factor drain's
write data into ``u_drain_buffer1``. The flat setup slack fell from +0.512
to +0.431 ns inside ``u_tile1`` (slot counter to schedule entry), whose
views are now on the slow corner's heavier wires; the flat design's three
worst setup paths at the slow corner are that one and two micro-rotation
stages in ``u_tile1`` and ``u_tile2`` (+0.454 ns). The top's own worst are
``sco_tready`` into ``output_score[15]``, ``[9]`` and ``[10]`` (+0.543,
+0.570 and +0.573 ns), and the tile's own ``slot_q[2]`` to ``entry_q[3]``,
``tile_id[1]`` to ``operation_q[15]`` and ``slot_q[2]`` to ``entry_q[1]``
(+0.528, +0.537 and +0.541 ns). The thinnest hold is 0.090 ns in the top,
0.083 ns in the tile (sample data register into the drain FIFO) and
0.100 ns flat (pixel write data into ``u_block_buffer0``).

Power and drop
--------------

At the slow corner the standard cells draw 87.78 mW at full load, 29.85 mW
at quarter load (34.0%) and 9.62 mW idle (11.0%), against 86.23, 29.21 and
9.28 mW in release 1.0. The parasitics from which the power check takes
both levels' wires now carry the slow corner's capacitance (x1.12), where
release 1.0's were nominal, and the top has 1,113 more repair buffers. With
the SRAMs the top draws 88.40 mW in sign-off (88.30 mW).

The top's static drop rose from 0.329% to 0.496% (VSS; VDD 0.456%). The
worst cells now stand at the top of the channel between the northern tiles,
under the drain buffers and beside the keep-out, which cuts the straps and
the chip's TopMetal2 pairs above 1,453 um, and the narrower die has 238 VDD
and 231 VSS feed points against 255 and 272. The memories' supply pins sit
within 0.01 mV of the supply. The tile's drop is unchanged at 0.101%.

Not done
--------

The width of 1,852.80 um, 3% smaller, was not taken further than global
route. The repair buffers rose by 1,113, most of them on the register port's
and the projector's nets in the narrower column.
