Top: global route without overflow
==================================

The first placement of the top ended its global route 533 tracks over the
adjusted capacity (``top_trial_placement``). The congestion map and the
placed cells, sorted by unit, showed the cause. The input logic had no room
beside the block buffers: ``u_pixel_input`` had its centre at (1434, 1845)
um, east of the keep-out, and its cells and those of ``u_center_stream``
reached down the channel between the northern tiles to y = 1266 um. Of the
158 nets that crossed that channel at y = 1650 um, 45 were internal to these
two units. The score FIFO lay along the channel between the western tiles.

We gave each group a place by region, and judged every change at the global
route stage, with the same layers and a reduction of 0.15 on Metal2 to
Metal5 throughout.

- The input side takes the corridor under the lower block buffer and the
  top of the west column, next to the pixel pins. The split between it and
  the column is set so that both are filled alike (61%), counting each flop
  at the area of its scan twin.
- The strip between the two block buffers holds only the upper buffer's own
  cells. Every wire out of the strip must pass the lower buffer through the
  40 um gap at its east end or the die margin at its west end. With the
  whole input side allowed into the strip, the router counted 512 nets for
  249 tracks there.
- Every tied pin gets its own tie cell, after the synthesis buffers go and
  before the regions are made, and each tie joins its load's region. The
  SRAMs' test pins had shared a few tie cells through buffer trees, and 64
  resets of the upper buffer's read registers were tied from the corridor.
- The score FIFO stands east of the drain buffers, beside the score pins.
- The regions are released after global placement. Otherwise the legalizer
  pushed every repair buffer that landed in a region out of it, up to 600 um
  into the channels.
- The sample bus registers stand in the channel west of the tiles, at the
  foot of the input side. From the corridor, the bus took the channel
  between the northern tiles, where 16 of its bits ran beside the drain
  path.

The SRAMs' read data registers are now fixed under their pins. Left to the
placer, the upper buffer's registers drifted to the ends of the strip and
missed setup by 0.26 ns.

::

   before  [INFO GRT-9010] 335 gcell edges exceed the adjusted capacity by 533 tracks; all have free tracks.
           [INFO GRT-9011] Tightest area (1195.2, 1728.0) (1224.0, 1756.8) um: 148% of what detailed routing can fill
   after   Metal2          335073         51731           15.44%             0 /  0 /  0
           Metal4          333689         75373           22.59%             0 /  0 /  0
           [INFO GRT-9011] Tightest area (345.6, 1742.4) (374.4, 1771.2) um: 109% of what detailed routing can fill

==============================================  ==============  ============
Placement                                       Overflow        WNS, func
==============================================  ==============  ============
first placement                                 533             +0.096 ns
input side as one region, strip included        6,561           -0.323 ns
strip for the upper buffer's cells alone        1,627           -0.140 ns
score FIFO east of the drain buffers            487             -0.278 ns
a tie cell for each tied pin                    393             -0.133 ns
ties in their loads' regions                    7               -0.255 ns
read registers fixed, regions released          14              +0.576 ns
sample bus registers in the west channel        0               +0.707 ns
block buffers moved 0.64 um east (sign-off)     0               +0.656 ns
==============================================  ==============  ============

Overflow is in tracks at the global route stage, slack at the slow corner
after placement, with scan enable held low. Four more placements of the
last floorplan with other seeds also ended without overflow, with their
tightest gcell at 103 to 112%. The first placement's router had already
moved upper layers off their tracks to fit (a warning that no later run
gave), so its figure is if anything low.

Three other changes were tried and dropped: a soft blockage over the
crossing of the channels and 60 um of each arm (339 tracks, the cells piled
up at its edge among the tiles' pins), routability-driven placement (33),
and a region for the drain arbiter level with the northern tiles' drain
pins (28, since the southern tiles' 68 wires then ran up the same channel).

The last row is the floorplan that went to sign-off: the block buffers'
halos now end at the keep-out (see top_back_end). The crossing of the
channels stays the tightest place after the clock tree, the diodes at the
gates that the tiles drive and the hold buffers. The global route of the
routing stage ends 2 tracks over there, one on each of two gcell edges (21
on the floorplan before), and the detailed router finishes without a
violation. The congestion picture in doc/images is drawn from OpenROAD's
own global route of the placement, not from the flow's router; that route
ends one track over on Metal5.
