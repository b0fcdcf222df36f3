Rotation tile: routing layers and the detailed route
====================================================

Signals and the clock route on Metal2 to Metal4 inside the tile. Metal2 is
crowded by the cells' pins, so global routing keeps only 35% of its tracks.
We tried the usual IHP adjustment of 0.5 on Metal3 against 0.15 on the
database after the clock tree, with Metal2 at 0.65 and Metal4 at 0.15 in
both cases.

::

   Metal3 0.5:  [INFO GRT-9010] 1566 gcell edges exceed the adjusted capacity by 2474 tracks
   Metal3 0.15: [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.

The tile has no signal layer above Metal4, so Metal3 carries most of the
horizontal wiring (626 mm of 1,267 mm in the first route) and can't give up
half of its tracks. We kept 0.15. The edge left over the adjusted capacity
has free tracks, and the detailed router closed in six passes with no
violation, so the route went ahead.

Every input got a diode next to its pin before global routing (62 of
them), since the abstract tells the top nothing about the gates behind the
pins. The router's own antenna pass inserted one jumper, and check_antennas
found nothing after it.

Results, with the drain port first on the north edge and then on the east
edge. Slack is from the flow's extraction at nominal RC, setup at the slow
corner and hold at the fast one.

==========================  ===============  ===============
                            drain north      drain east
==========================  ===============  ===============
overflow after repair       2 (free tracks)  1 (free tracks)
setup after the tree        +0.40 ns         +0.67 ns
setup on global routes      +0.58 ns         +0.53 ns
setup, routed               +0.64 ns         +0.61 ns
hold, routed                +0.06 ns         +0.08 ns
router violations           0                0
wire length                 1,266,949 um     1,174,606 um
cells without fill          29,954           29,722
utilization                 69.5%            68.9%
==========================  ===============  ===============

Each stage from the tree to the GDS took under ten seconds on eight
threads. The hold margin of 0.1 ns at repair shrank to 0.06 to 0.08 ns once
the wires were extracted, and sign-off found 0.076 and 0.090 ns.

The GDS merge stops when a placed cell has no layout. Streamed once over the
kit's I/O library alone, it stopped as it should and named every standard
cell (``final.def: no layout for sg13g2_a21o_1, sg13g2_a21o_2, ...``).
