Qualification of the metal-only ECO stage
=========================================

Runs ``eco_qualification``: the metal-only ECO stage of both levels applied
to release 1.2's build with a patch that keeps the function and takes over a
real register bit and its next-state logic with spare cells, then each
changed level signed off with its ECO configuration and the own checks run
on the changed netlists. The changed layouts are not released.

Patches
-------

=======================  ==========================================  ==========================================
                         Tile (``eco/rotation_tile_qualify.patch``)  Top (``eco/sunflower_pca_qualify.patch``)
=======================  ==========================================  ==========================================
register taken over      ``x_partial[0]`` of the rotation unit's     ``blocks[17]`` of the register port's
                         first gain stage                            block counter
its next state           ``a ^ u ^ v``: a carry and two terms        ``b17 ^ (b16 & a & b14 & b15)``
distance to the cluster  262 um to c3, the nearest                   160 um to c0
spares taken             c3: 2 NAND2, NOR2, inverter, MUX2, XOR2,    c0: NAND2, NOR2, inverter, MUX2, XOR2,
                         flop, clock gate                            flop, clock gate
clock                    c3's gate enable moved to ``valid[8]``,     c0's gate enable moved to the block
                         the gain stage's own; the gate already      counter's own gate enable, on the same
                         hangs behind the tile's root gate           root clock
=======================  ==========================================  ==========================================

In both the original flop keeps its place in its scan chain and its inputs
on driven nets; only its functional loads move to the spare flop's output.
The original gates keep their inputs and drive what they drove before.

Stage
-----

The stage ran on the release run's own layouts (``ECO_TILE_BASE`` and
``ECO_TOP_BASE`` in the clean clone of eefdb8b), after their GDS digests
matched ``runs/release_1_2_manifest.txt``::

    base: /work/release-1-2/build/top, sunflower_pca/sunflower_pca.gds 04aa73c8...f0f63 as in runs/release_1_2_manifest.txt
    cells, pins, grid and outline: unchanged
    nets whose wiring changed: 20 of 21496
    layers touched: Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5

===============================================  ==================  ==================
Figure                                           Tile                Top
===============================================  ==================  ==================
nets with changed pins, rerouted                 18                  19
nets removed (the spare gate's old enable)       1                   1
other nets whose wiring the router moved         0                   0
layers touched                                   Metal1 to Metal4,   Metal1 to Metal5,
                                                 Via1 to Via3        Via1 to Via4
stage time (rewiring and routing)                5 s                 8 s
the stage with GDS and views of three corners    25 s                53 s
===============================================  ==================  ==================

The rerouted nets are the patch's own (the new nets, the nets that the
spares now read or drive, the tie nets that the taken spares left), and the
router moved no other net. In the tile they include the gain stage's enable
``valid[8]`` and the carry chain's ``_03103_``, ``_03106_`` and
``_03107_``, in the top the block counter's bits 14 to 17, its reset net
``net7442`` and its gate's enable ``net6308``. The changed layouts were the
same byte for byte as a rehearsal of the same patches on the working build,
whose layouts the release run had rebuilt identically.

The stage refused the three bad patches, each with its message
(``make metal-eco-reject``)::

    PASS eco/rotation_tile_reject_not_spare.patch: patch rejected: ...:4: _14703_ is not a spare cell (spare_<cluster>_<kind><n>)
    PASS eco/rotation_tile_reject_occupied.patch: patch rejected: ...:4: spare_c3_xor0 is occupied: its input B is off its tie net
    PASS eco/rotation_tile_reject_pin.patch: patch rejected: ...:8: spare_c3_xor1 (sg13g2_xor2_1) has no pin Y

The digest check was seen to stop the stage on a manifest of another build
(``build/tile/final.gds has the digest 63052fe5..., but the release's
manifest gives rotation_tile/rotation_tile.gds as 2af727c7...``).

Sign-off of the variants
------------------------

Each variant was signed off with its own configuration, which includes the
level's locked limits and freezes the release's base layers, pins, outline
and ports against the release's routed DEF. Equivalence is proved against
the released netlist with its spares renamed, since sign-off pairs registers
by name and would otherwise compare the taken spare flop with the released
idle one.

``make eco-signoff-tile eco-signoff-top`` with ``ECO_TILE_BASE`` and
``ECO_TOP_BASE`` on the release run's build, the tile first (the top's run
reads the changed tile's level)::

    SIGNOFF PASS rotation_tile_eco: 30 passed; not applicable: macros, rebuilt, levels, faults
    SIGNOFF PASS sunflower_pca_eco: 32 passed; not applicable: rebuilt, faults

The frozen check found no change of ports, pins, outline or base layers at
either level, and none on the layers above the router's (Via4 to TopMetal2
in the tile, TopVia1 to TopMetal2 in the top). Equivalence, the RTL check,
timing, routing, antenna, DRC and LVS passed on the changed layouts. The
record compared each variant's figures with the rows that a rehearsal of the
same patches on the working build had written (``--record``); the layouts of
the two runs were the same byte for byte. The tile's run took 29 minutes and the
top's 33.

Own checks on the variants
--------------------------

``make eco-checks`` on the changed netlists, views and parasitics: 93.30% of
the flops behind clock gates (92.39% in a tile, 95.32% in the top), all 20
chains shift (2,170 cycles, the taken spare flops in their places), and flat
timing passes in both modes at both corners (setup +0.080 ns at the slow
corner inside the tiles, hold +0.091 ns at the fast one). The reset check
runs on the RTL, which a metal change does not touch; it passed in the
release run.

Timing
------

===============================  ================  ================  ================  ================
Sign-off, worst slack            Tile, release     Tile, changed     Top, release      Top, changed
===============================  ================  ================  ================  ================
setup, slow corner               +0.467 ns         +0.185 ns         +0.693 ns         +0.693 ns
hold, fast corner                +0.079 ns         +0.079 ns         +0.077 ns         +0.077 ns
power, full load                 19.16 mW          19.22 mW          86.80 mW          87.07 mW
===============================  ================  ================  ================  ================

The top's change costs no slack. The tile's costs 0.28 ns of setup: the
patch reads three nets of the first gain stage's carry chain, whose small
drivers (an ``sg13g2_o21ai_1`` now at 0.53 ns) also drive the new wires to
cluster c3, 262 um away, and the chain's path from ``g_micro[7].x_q[3]`` to
``x_partial[22]`` became the tile's worst (+0.185 ns). A spare buffer at the
tap would shield the chain; the qualification patch was kept as it is, a
take-over as far from a cluster as the plan allows. On an earlier build, two
other patches (the same bit with the carry taken at its output, and a bit of
micro stage 4 on cluster c2) cost 0.26 and 0.19 ns.

Not done
--------

* No antenna violation arose, so the cure by a spare diode was not exercised.
* The patches name nets that the layout flow made (``net7442``, ``net6308``);
  a rebuilt release may name them otherwise, and the stage then stops on the
  unknown net.
