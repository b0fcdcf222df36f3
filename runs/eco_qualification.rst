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

Release 1.4
-----------

Release 1.4 lays both levels out again, so the qualification was repeated on
its layouts. The layouts were rebuilt from commit 54553cc in a clean clone,
and their GDS digests (tile ``92bff5bc...``, top ``46f0d238...``) equal those
of the rehearsal's hand-off manifest, which the stage read, and of the
release's own manifest (``runs/release_1_4_manifest.txt``), which equals the
rehearsal's file for file and which the stage now reads by default.

Release 1.2's patches no longer fit the new layouts, and the stage caught
neither for that reason. The tile's netlist is release 1.3's again, so its
synthesized names are unchanged, and its old patch still applied in full. It
took ``x_partial[0]`` from c3, now 297 um away, and the stage reported setup
-0.097 ns at the slow corner, 0.454 ns worse than before the change. The
top's old patch stopped only at its last line (``_04917_`` has no pin A).
Its reset net ``net7442`` and gate enable ``net6308`` exist in the new
layout as other nets (a fanout buffer of the register port and an inverter
of the projector), and the stage had accepted the lines that wire the spare
flop's reset and the spare gate's enable to them.

Patches
~~~~~~~

=======================  ==========================================  ==========================================
                         Tile (``eco/rotation_tile_qualify.patch``)  Top (``eco/sunflower_pca_qualify.patch``)
=======================  ==========================================  ==========================================
register taken over      ``value[0]`` of row 12 of the direction     ``blocks[17]`` of the register port's
                         store                                       block counter
its next state           ``delayed_bits_q[0]`` when lane 0 writes    ``b17 ^ (b16 & !net4876)``, where
                         row 12, else hold, as                       ``net4876`` is the inverted carry into
                         ``!((!d | h) & !(q & h))`` with the row's   bit 16
                         hold select ``h`` (``_08695_``)
distance to the cluster  298 um to c0, the nearest (the tile's       187 um to c0
                         farthest cell lies 317.6 um from a
                         cluster, within the reach of 320 um)
spares taken             c0: inverter, NAND2, O21AI, flop, clock     c0: inverter, NOR2, XOR2, buffer, flop,
                         gate                                        clock gate
clock                    c0's gate enable moved to the row's own     c0's gate enable moved to the block
                         ``row_enable_q``, behind the tile's         counter's own (``net4892``), on the same
                         activity gate as the row's gate             root clock
reset                    none, the store has no reset                the reset leaf of ``blocks[17]`` already
                                                                     drives 8 pins, so c0's buffer takes its
                                                                     pin and drives both flops
=======================  ==========================================  ==========================================

As before, the original flop keeps its place in its scan chain and its
inputs on driven nets. Only its functional loads move to the spare flop's
output, and its own hold or increment keeps reading the original.

In the tile we first took ``value[1]`` of the same row (300.6 um from c0)
with its write select rebuilt from the decode below it. One input of that
select, the slot decode ``_00180_`` (an ``sg13g2_o21ai_1``), lies on a path
from ``u_schedule.slot_q[1]`` with 0.62 ns of setup slack in the stage's own
timing. Tapped at the o21ai, the path lost 0.73 ns and the tile's worst
setup fell to -0.116 ns. Tapped at the layout's inverter after it
(``net3004``), the path lost 0.23 ns, and the patch named a net that the
next layout may call otherwise. The released patch reads the row's finished
hold select instead, which has 1.42 ns of slack, and names only cells and
nets of the synthesized netlist.

In the top the block counter is still the natural choice. Its upper half
(bits 16 to 31) stands 157 to 203 um from c0, while its lower half lies over
500 um from both register clusters. The carry into bit 16 and the gate
enable are layout nets (``net4876``, ``net4892``), because the repair of the
layout rebuilt the carry and buffered the enable, and the reset leaf is a
net of the planned reset tree.

Stage
~~~~~

===============================================  ==================  ==================
Figure                                           Tile                Top
===============================================  ==================  ==================
nets with changed pins, rerouted                 12                  15
nets removed (the spare gate's old enable)       1                   1
other nets whose wiring the router moved         29                  0
layers touched                                   Metal1 to Metal4,   Metal1 to Metal5,
                                                 Via1 to Via3        Via1 to Via4
stage time (rewiring and routing)                3 s                 4 s
the stage with GDS and views of three corners    10 s                19 s
setup change, slow corner (stage's timing)       -0.001 ns           0.000 ns
===============================================  ==================  ==================

In the tile the detailed router moved 29 nets that the patch does not touch,
among them three clock nets (``clknet_0__00012_``, ``clknet_0__00060_`` and
``clknet_0__00065_``), where release 1.2's tile had none. The clock checks
passed and the tile's skew stayed at 0.131 ns.

The stage's own timing compares worst slacks only. It first read the
functional constraints without the layout's timing of scan enable, so at
the top its worst setup path ran from ``scan_en`` into the tiles' models, at
-0.892 ns before and after the change, while sign-off gives the top
+0.951 ns, and the table could show no smaller cost. The stage now times
scan enable as the layout stages do, and the top's base reads +0.861 ns at
the slow corner, unchanged by the patch. The top's variant was made again
with that stage and signed off again (below); its GDS differs from the first
one's, since the router's choices follow the timing it reads, and the tile's
is the same byte for byte. In the tile, the 0.23 ns that the first trial cost
its path showed as no change, because another path was worse.

The stage refused the three bad patches, each with its message
(``make metal-eco-reject``)::

    PASS eco/rotation_tile_reject_not_spare.patch: patch rejected: ...:4: _22691_ is not a spare cell (spare_<cluster>_<kind><n>)
    PASS eco/rotation_tile_reject_occupied.patch: patch rejected: ...:4: spare_c0_oai0 is occupied: its input B1 is off its tie net
    PASS eco/rotation_tile_reject_pin.patch: patch rejected: ...:8: spare_c0_xor1 (sg13g2_xor2_1) has no pin Y

The check was seen to fail on a copy of the occupied patch that names the
free ``spare_c0_mux1`` (``FAIL ...: the stage took it``), and sign-off's
equivalence failed on a copy of the tile's patch that drops the inverter
(``g_unit[0].u_unit.pair_operand[0]``, whose next state reads the store).

Sign-off
~~~~~~~~

Each level ran ``make eco-signoff-tile`` and then ``make eco-signoff-top``
without ``--release``. Both first failed only the record check, because the
recorded figures of the variants were still release 1.2's (the tile's setup
+0.185 ns, the top's +0.693 ns). Each was then run again with
``SIGNOFF_ARGS="-j 4 --record"``, the tile before the top, and the top's
variant, made again with the stage's corrected timing, a third time with
``--record`` on the working build beside the tile's passing run::

    SIGNOFF PASS rotation_tile_eco: 29 passed; not applicable: macros, rebuilt, levels, faults, record
    SIGNOFF PASS sunflower_pca_eco: 31 passed; not applicable: rebuilt, faults, record

The frozen check found no change of ports, pins, outline or base layers, and
equivalence, the RTL check, timing, routing, antenna, DRC and LVS passed at
both levels. The tile's runs took 17 and 13 minutes and the top's 18 each,
with other sign-off runs on the machine.

===============================  ================  ================  ================  ================
Sign-off                         Tile, release     Tile, changed     Top, release      Top, changed
===============================  ================  ================  ================  ================
setup, slow corner               +0.452 ns         +0.450 ns         +0.951 ns         +0.951 ns
hold, fast corner                +0.072 ns         +0.072 ns         +0.070 ns         +0.070 ns
power, full load                 19.13 mW          19.14 mW          86.25 mW          86.31 mW
wire length                      618,248 um        619,479 um        1,772,376 um      1,773,538 um
===============================  ================  ================  ================  ================

Neither change costs timing. The top's power includes its four changed
tiles.

``make eco-checks`` on the changed netlists passed, and again on the top made anew: 93.31% of the flops
behind clock gates (92.39% in a tile, 95.34% in the top, as in the release),
all 20 chains shift in 4,356 cycles, and flat timing passes in both modes at
both corners (setup +0.355 ns at the slow corner against the release's
+0.357 ns, hold +0.055 ns at the fast one).

Not done
~~~~~~~~

* No antenna violation arose, so the cure by a spare diode was not
  exercised.
* The first runs read the rehearsal's hand-off manifest; the top's last run
  read release 1.4's own (``runs/release_1_4_manifest.txt``), which equals
  it file for file.
* The tile's router moved 29 nets beside the patch's own, three clock nets
  among them; nothing in the stage bounds this.
* ``--release`` was not run on the variants.
* The stage holds a patch only to the base's GDS digest. A patch written for
  another layout can still name nets that exist with another meaning, as
  release 1.2's top patch showed.
