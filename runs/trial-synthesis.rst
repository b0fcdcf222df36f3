Trial synthesis and the choice of UNITS
=======================================

Run ``trial-synthesis``, 2026-12-20, RTL of commit 17cac51 (tile) with the
synthesis script of commit b1ad7ee. Slow corner (1.08 V, 125 C), wire estimate
from the technology LEF, every RTL register kept, 7.518 ns clock.

We synthesized the tile at two units with ``make synth-tile`` and the rotation
unit alone with the same script and options.

============================  =======  ===============  ======  ===========  ===========
Design                        Cells    Without buffers  Flops   Clock gates  Area (um2)
============================  =======  ===============  ======  ===========  ===========
rotation tile, UNITS = 2      26,508   23,305           3,395   91           393,683
rotation unit alone           7,569    7,042            791     11           107,680
============================  =======  ===============  ======  ===========  ===========

The tile at one unit was not synthesized, because only two units have a
schedule table. Taking one unit and its operand selection off the two-unit
count gives about 18,500 cells.

The sizing rule asks for the value nearest 16,000 cells a tile, which is one
unit (about 2,500 over, against 10,500 over at two). We keep two units anyway.
One unit gives one pixel every 34 cycles, which misses the customer's
throughput of one pixel per 17 cycles and the specification's goal of at most
17 cycles for ``bench_pixel_interval_cycles``. It also has no table that keeps
every level at 13 cycles. Three units would be further from 16,000 still.

The count is well over the plan's 20,000 for a two-unit tile. The unit alone
is close to its estimate, so most of the excess is in the operand selection
(about 2,500 cells), the direction port and store (1,900), the drain FIFO
(1,300) and the schedule control (1,100). The whole design comes to about
124,000 cells against the 80,000 in the customer's requirements. This is
listed as a miss, and a cheaper table (each bank entry always written by the
same unit) is the first saving to try.
