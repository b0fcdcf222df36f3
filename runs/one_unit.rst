One rotation unit a tile: synthesis and the top's floorplan
===========================================================

Run ``one_unit``, 2026-12-21, RTL of commits 0a692a1 and 22c1bcc (one unit a
tile, one pixel every 34 cycles). Synthesis at the slow corner with every RTL
register kept, the tile flat (``make synth-tile``) and by module
(``make count-tile``), the top with the tiles as black boxes
(``make synth-top``). Then the top through global route twice, once with the
array in the south-east corner (``make top-groute``) and once centred
(``make TOP=build/top-center TOP_ARRAY=center top-groute``), with the
placement regions of commit bfa5ef1 in the last round.

Cells
-----

==============================================  ========  ======  ===========
Design                                          Cells     Flops   Area (um2)
==============================================  ========  ======  ===========
rotation tile, two units (frozen RTL 1e91366)   26,121            386,197
rotation tile, one unit                         13,998    2,329   230,066
top, tiles as black boxes, two units            17,658
top, tiles as black boxes, one unit             15,361
whole design, one unit                          71,353
==============================================  ========  ======  ===========

By module, in the synthesis that keeps the hierarchy (14,154 cells in all,
156 more than flat):

=======================  ======  ===========================  ======
Tile module              Cells   Top module                   Cells
=======================  ======  ===========================  ======
rotation_unit            9,084   register_port                6,027
operand selection        1,538   projector                    4,968
factor_bank              1,055   pixel_input                  1,739
direction_port           994     center_stream                888
drain_fifo               532     factor_drain                 691
schedule_control         458     score_fifo                   420
column_staging           401     latency_monitor              134
clock gates, activity    92      SRAM wrappers, sequencer,    494
                                 synchronizers, glue
=======================  ======  ===========================  ======

Both levels are now under the 16,000 cells that the requirements estimate for
each, and the design under their 80,000. Scan, the clock tree and repair
then bring the placed top to 21,007 standard cells.

Schedule
--------

With one unit, every tile starts one operation in each of the 34 slots. The
generator's constraint model proved that no table keeps every level at 13
cycles, nor one with a single staging register in every column position. Its
best table takes 13 cycles on levels 0 and 14 and 14 cycles on the others,
with two staging registers at column position 15-k only (tile 0's column 15
needs them) and a drain FIFO of 4 entries. Bands held for two cycles on the
sample bus take away the slack that the x values of a column had with one band
a cycle, but a model with one band a cycle needs the same levels of 14, so
the bus is matched to the interval and the projector halves its multipliers.
The schedule check was seen to fail on a bad input: with a drain FIFO of 2
entries written into the generator, it reported tiles 2 and 3 holding 3 and 4
entries and wrote no package.

Floorplan of the top
--------------------

The tile comes to 655.20 um (57.4% of its rows at the floorplan), and the die
to 2,138.40 x 1,878.66 um. The width is set by the 256x64 block buffer and its
halo west of the keep-out, the height by the array, its channel, the corridor
and the keep-out. At placement the rows are 26.7% full and 1,148,210 um2 of
rows (28.6% of the die) stay empty, most of it in the west column.

Global route, in four rounds on both placements of the array:

====================================================== ===========  ===========
Round                                                  South-east   Centred
====================================================== ===========  ===========
1. no region for the drain arbiter or latency monitor  1 edge       31 edges
2. latency monitor in the west column                  19 edges     27 edges
3. the whole factor drain in the drain path region     39 edges     80 edges
4. the arbiter and entry register alone in that region 0            29 edges
====================================================== ===========  ===========

Every overflow sat at the crossing of the channels or at the mouths of the
channels next to it, and the nets named were the factor drain's. In round 1
the placer strung the arbiter along the channel between the eastern tiles,
and in round 2, with the latency monitor's cells gone from the crossing, it
put more of the arbiter there, so the horizontal channel overflowed
(86 factor drain nets among the sources). Round 3 pulled the buffers' write
data registers into the channel as well, and the mouth of the channel into
the corridor overflowed with their words. Round 4 holds only the arbiter, its
grant registers and the entry register, and the logic in front of them, in
the crossing and the channel between the northern tiles, and leaves the write
and read logic of the drain buffers free to move to the buffers.

==========================  ================  ===============
Round 4                     South-east        Centred
==========================  ================  ===============
wire length                 2,023,747 um      2,129,018 um
overflow                    0                 29 edges
setup WNS at placement      +0.536 ns         +0.417 ns
setup WNS at global route   +0.496 ns         +0.583 ns
==========================  ================  ===============

The south-east placement is kept: it follows the data flow from the pixel pins
to the stream pins, has no overflow and 5% less wire. Centring gives no area,
because the block buffer fixes the die's width.

RTL freeze
----------

The RTL had first been frozen at commit 1e91366 with two units a tile. This
run's synthesis is the reason for the one change after that freeze: the
two-unit tile counted 26,121 cells against the 16,000 of the customer's
requirements, and one unit is the size nearest that figure. The RTL was
frozen again at commit 22c1bcc (2026-12-21), with one rotation unit a tile
and one pixel every 34 cycles. The outlines at that freeze, as the floorplan
scripts derived them, were a tile 655.20 um square (429,287 um2, 57.4% of
the rows at the floorplan) and a top of 2,138.40 x 1,878.66 um
(4,017,327 um2).

The review of the change to one unit a tile (the 34-cycle schedule, the
projector and the sample bus at the new rate, the floorplan's arithmetic)
found no serious fault. Its findings are the design review's R15 to R19.
