===============================
Sunflower-PCA integration notes
===============================

Sunflower-PCA is delivered as one hard block, ``sunflower_pca``, which holds
four instances of the hardened ``rotation_tile`` and four SRAMs. Each tile
has one rotation unit, so the block takes one pixel every 34 cycles. These
notes give what the chip needs to place it, feed it, time it and test it.
Ports, registers and protocols are in the Sunflower-PCA interface
description, and the floorplan, grid and budgets are derived in the
specification.

Every figure below was read from the build that run ``one_unit_signoff``
signed off, in its hand-off views, layouts and sign-off reports, and is
refreshed each time the block is closed again. The top was rebuilt after that
run, with its rows kept clear of the keep-out and an ECO round for hold (run
``one_unit_clean``, release 1.0). Its outline, pins, keep-out and feed points
came out the same. The clock arrivals, clock-to-output ranges and slack
figures below were read again on the rebuilt top; the other timing figures
were not.

Views
=====

``make handoff`` builds both levels from the checkout, gathers their views
under ``build/handoff``, reads every view back, and writes
``build/handoff/manifest.txt`` with each file's SHA-256 digest and size, the
commit that made them and whether the tree was clean.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - File under ``build/handoff/sunflower_pca``
     - Content
   * - ``sunflower_pca.gds``
     - the merged layout, tiles and SRAMs included
   * - ``sunflower_pca.lef``
     - abstract, 2,138.40 x 1,878.66 um, with antenna figures on every signal
       pin
   * - ``sunflower_pca_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing models at 1.08 V 125 C, 1.20 V 25 C and 1.32 V -40 C
   * - ``sunflower_pca_slow.spef`` (and the other corners)
     - the top's extracted wires, the same nominal extraction at every corner
   * - ``sunflower_pca.v``
     - final netlist without fill cells, with the tiles as instances
   * - ``sunflower_pca_func.sdc``, ``sunflower_pca_shift.sdc``
     - the constraints of each mode as signed off, with every port budget
       written against the register clock pin that it counts from

``build/handoff/rotation_tile`` holds the same set for the tile, which the
chip needs only for flat timing of the whole block.

Each corner's netlist, parasitics and model are read back in a fresh OpenROAD
session in each mode. The netlist must link, every driver must carry
parasitics, each mode's constraints must apply without a warning, and the
pins of the model and of the abstract must equal the netlist's ports. KLayout
reads each GDS back, and its one top cell must have the abstract's outline.

The abstracts and timing models of both levels are also kept in the
repository under ``views/``, so that they can be taken from a checkout. Their
header names the script that generated them. ``make update-views`` copies
them from the hand-off folder, and ``make check-views`` fails where the
hand-off now gives other files. Sign-off compares them too. An abstract must
equal the rebuilt one byte for byte, and a model's figures may differ by 1%
or 0.5 ps. In run ``one_unit_signoff`` all eight committed views equal the
hand-off's. The copies leave out the writer's first line, which names the tool
and its version, and any date, so that a rebuild of the same layout gives the
same files.

Placement and outline
=====================

The block is placed unrotated, with its north edge towards the pads that the
process and temperature monitor's analog lines run to. The monitor's
keep-out is the square from (855.36, 1450.98) to (1283.04, 1878.66) in block
coordinates, 427.68 um on a side (a fifth of the block's width) and centred
on the north edge at x = 1,069.20 um. The chip must place the block so that
this square lies under the monitor's lines. The block leaves it empty on
every layer, and the abstract leaves it open on every layer. In the release
GDS the only shape inside the square is the keep-out's own outline on the
boundary layer (189/4).

The abstract blocks Metal1 to Metal5 over the rest of the die. TopMetal1 over
the block carries only the block's supply straps, and the chip should route
none of its own wires there, although the abstract leaves the gaps between
the straps open. TopMetal2 belongs to the chip.

Pins
====

The 258 signal pins are 0.2 by 0.72 um and lie on three edges. The spans
give the pin centres:

.. list-table::
   :header-rows: 1
   :widths: 12 44 22 22

   * - Edge
     - Ports
     - Layer
     - Span (um)
   * - west
     - pixel stream, ``pix_*`` (67)
     - Metal3
     - y 1,308.3 to 1,433.5
   * - east
     - score stream, ``sco_*`` (35)
     - Metal3
     - y 1,412.5 to 1,505.7
   * - east
     - factor stream, ``fac_*`` (35)
     - Metal3
     - y 1,583.0 to 1,677.9
   * - south
     - register port, both clocks and resets, ``scan_*`` and
       ``test_mode`` (121)
     - Metal2 (76) and Metal4 (45)
     - x 30.7 to 1,452.5
   * - north
     - none, the keep-out's edge
     -
     -

On the south edge the register port lies between x = 365.8 and 745.9 um,
apart from ``reg_wdata[23:16]``, which sit at the west end (x = 30.7 to
33.6 um). ``reg_ack`` is at x = 717.12 um, ``reg_clk`` at 718.08 um and
``reg_rst_n`` at 727.68 um, all on Metal2. The top's own chains,
``scan_in[3:0]`` and ``scan_out[3:0]``, follow at x = 741.1 to 747.8 um. The
core pins lie in the channel between ``u_tile0`` and ``u_tile1`` (x = 1,413.12
to 1,452.96 um): ``rst_n`` (Metal2) at 1,413.12 um, ``test_mode`` (Metal4) at
1,420.80 um, ``clk`` (Metal4) and ``scan_en`` (Metal2) at 1,421.76 um, and
the tiles' chains, ``scan_in[19:4]`` and ``scan_out[19:4]``, from 1,413.1 to
1,452.5 um.

Supplies
========

VDD and VSS are the vertical TopMetal1 straps, 4 um wide, one of each every
75.6 um (VSS from x = 48.24 um, VDD from x = 86.04 um), which are the block's
supply pins. They run from about 30 um above the south edge to about 30 um
below the north edge, and the eleven under the keep-out stop at
y = 1,449.34 um. VSS has more straps off that pitch: one in the channel
between the tile columns at x = 1,429.20 um, and short pieces beside the
keep-out, level with the SRAMs, at x = 834.12 and 1,285.56 um. That gives 27
VDD and 34 VSS shapes. The grid generator adds these pieces by its channel
repair. Each lies in a channel between two blocked areas (the tile columns,
or an SRAM's halo and the keep-out) in which the regular pitch puts only a
VDD strap, and it spans that channel's rows so that their VSS rails are fed.
The channel between the tile columns, for example, runs from x = 1,413.12 to
1,452.96 um and holds the VDD strap at 1,446.84 um, while the VSS straps on
either side fall over the tiles. The pieces are the same with the SRAM and
tile grids left out of the generator's run, so they come from the core grid
alone.

The chip feeds the straps from a TopMetal2 grid that must meet the rule in
the specification, section Power grid: horizontal VDD and VSS pairs at most
200 um apart, the outer pairs at most 100 um inside the south and north
edges, a TopVia2 array on every crossing with a strap of the same net, and
nothing inside the keep-out. The block's static drop was computed for the
coarsest such grid. Its pairs are centred at y = 100, 300, 500 and so on to
1,700 um, with one more at 1,778.66 um (100 um below the north edge), and the
VDD strap of a pair lies 7.5 um below the centre and the VSS strap 7.5 um
above it. Each crossing with a strap of the same net is a feed point, 4 um
square, 255 on VDD and 272 on VSS. The tile was fed in the same way at the
TopVia1 arrays that the top places over ``u_tile0`` and ``u_tile2`` (180 on
VDD and 168 on VSS). There a point of the tile's Metal5 straps lies up to
68.4 um from the nearest array, against 61.4 um over the mirrored ``u_tile1``
and ``u_tile3``.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Static drop, slow corner
     - VDD
     - VSS
     - Limit
   * - ``sunflower_pca``
     - 0.329% (3.55 mV)
     - 0.242% (2.61 mV)
     - 1.5%
   * - ``rotation_tile``
     - 0.101% (1.09 mV)
     - 0.080% (0.87 mV)
     - 1.5%
   * - both levels
     - 0.430%
     - 0.322%
     - 3%

The drop in the chip's own grid and in the TopVia2 arrays comes on top. At
the slow corner the full-load run draws 88.3 mW, tiles and SRAMs included.
The top's figures are those of release 1.0 (run ``one_unit_clean``).

Clocks and resets
=================

``clk`` runs at 133 MHz and ``reg_clk`` at 50 MHz, asynchronous to it, and
both at 25 MHz in scan shift, where the tester drives them from one source in
phase. The block's clock trees start at its clock pins, so the chip delivers
each clock to its pin and balances against the insertion delay below: the
mean clock arrival at the block's port registers, which the port budgets
count from, and the clock-to-output range of the timing models.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Corner
     - ``clk`` at port registers
     - ``reg_clk`` at port registers
     - ``clk`` to outputs
     - ``reg_clk`` to outputs
   * - slow
     - 2.012 ns
     - 0.318 ns
     - 2.45 to 3.87 ns
     - 0.81 ns
   * - typical
     - 1.251 ns
     - 0.195 ns
     - 1.55 to 2.44 ns
     - 0.50 to 0.51 ns
   * - fast
     - 0.826 ns
     - 0.128 ns
     - 1.05 to 1.60 ns
     - 0.34 ns

The arrivals and the clock-to-output ranges are those of release 1.0 (run
``one_unit_clean``). The arrivals are sign-off's, on maximum RC at the slow
corner and minimum RC at the fast one. The clock-to-output ranges are read
from the timing models with an ideal clock edge at the pin and no load
outside it. The upper ends of the ``clk`` range belong to ``scan_out``. The
spread of the port registers' arrivals around the mean was read on the
build of run ``one_unit_signoff`` (0.120 ns for ``clk`` at the slow corner)
and not again on the release. ``reg_clk`` drives ``reg_ack``
and ``scan_out[3]``, whereas ``reg_rdata`` is launched by ``clk``.

``rst_n`` resets the core and ``reg_rst_n`` the register port. Both are
active low and asserted asynchronously, and each is released inside the
block through two-flop synchronizers (``rst_n`` in both clock domains), so
the chip can drive them from any source. What each reset alone does at the
ports is in the interface description, section Resets. In functional use
``scan_en`` and ``test_mode`` are tied low, and in scan ``test_mode`` holds
both internal resets inactive.

Timing
======

The port budgets that the block was signed off with are in the
specification, section Top ports: 3.4 ns on the pixel stream and 4.1 ns on
both output streams, each counted from the mean clock arrival at the block's
port registers, and 8 ns on the register port. The hand-off's SDC files hold
them with the rest of each mode's constraints, resolved against the built
clock tree at the slow corner.

The register port crosses between the two clocks. In the timing models its
inputs set up to ``clk`` and ``reg_rdata`` is launched by ``clk``, although
the processor times all of them against ``reg_clk``. The block bounds those
paths with these exceptions:

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Paths
     - Exception
     - Reason
   * - ``reg_clk`` to ``clk``
     - maximum delay 15.0 ns without clock latency, no hold check
     - ``reg_req`` enters through a two-flop synchronizer, and the held
       address, write data and ``reg_we`` are taken two ``clk`` edges after
       it
   * - ``clk`` to ``reg_clk``
     - maximum delay 20.0 ns without clock latency, no hold check
     - the acknowledge returns through a two-flop synchronizer, and
       ``reg_rdata`` is loaded before it rises
   * - from ``rst_n``
     - maximum delay 7.518 ns, no hold check
     - released through synchronizers, asserted asynchronously
   * - from ``reg_rst_n``
     - maximum delay 20.0 ns, no hold check
     - released through synchronizers, asserted asynchronously
   * - ``reg_clk`` to ``clk``, shift mode
     - maximum delay 40.0 ns without clock latency, no hold check
     - while shifting, the register port's inputs carry nothing into the
       ``clk`` flops, and the chain into the ``reg_clk`` flops is timed
       normally

The timing models leave out every exception that names a ``-to`` or
``-through`` point (the timer warns when it writes them), so the chip must
declare the ones between the clocks again, in functional and in shift mode.
Declaring the reset bounds again does no harm. The models are written from
the functional constraints with ``scan_en`` left free, so they also hold the
scan paths.

The thinnest margin of the block is hold at the fast corner, +0.083 ns inside
the tile, into the scan input of a drain FIFO register. In the top it is
+0.119 ns, from the drain arbiter's write address into drain buffer 0.
Setup keeps +0.528 ns in the tile and +0.372 ns in the top at the slow corner,
and the flat timing over both levels keeps +0.512 ns of setup and +0.106 ns
of hold (release 1.0, run ``one_unit_clean``).

Test
====

Scan uses ``scan_en``, ``test_mode`` and twenty chains on ``scan_in[19:0]``
and ``scan_out[19:0]``. For shift the tester holds ``scan_en`` and
``test_mode`` high. The lengths below were traced in the final netlists and
checked by a shift simulation through every chain (2,122 shift cycles).

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Chains
     - Flops each
     - Note
   * - 0 to 3
     - 1,052 (chain 3 1,053)
     - the top's own. Chain 3 ends through a lockup latch in the register
       port's eight ``reg_clk`` flops
   * - 4k + 4 to 4k + 7
     - 582 (chain 4k + 7 583)
     - through tile k, on its ``scan_in[3:0]`` and ``scan_out[3:0]``

The chains hold all 13,525 flops of the block, 4,209 in the top and 2,329 in
each tile.

Antennas
========

The abstract gives each signal pin the gate area and the diffusion area that
it reaches inside the block, so that the chip's antenna check can judge the
nets that it routes to the block. The views script adds them up from the final
layout: the input gates of the cells, SRAMs and tiles on the pin's net, and
the drivers and diodes on it, each with its figures from the kit's cell LEF,
the SRAMs' LEFs or the tile's abstract. The router's abstract writer gives
the same areas, and its layers, the layer that joins the pin to those gates
or diodes inside the block, are kept with its partial metal areas and
ratios. The hand-off read-back sets every figure of each abstract, as
OpenROAD reads it, against a sum over the final layout.

In the top's abstract 120 inputs carry gate area and all 122 outputs carry
their driver's diffusion area (0.7086 um2). The other 16 inputs,
``reg_wdata[31:16]``, reach no gate. The top's inputs have no diodes of their
own, so a long chip net into one of them needs the chip's own diode
(``sg13g2_antennanp``) near the pin.

Each of the tile's 62 inputs has a diode next to its pin inside the tile,
which its abstract shows as 2.0154 um2 of diffusion. Of these inputs, 56
also carry gate area. The other six (``dir_in_parity``, ``dir_in_row[3:0]`` and
``test_mode``) reach no gate in the one-unit tile. With these figures the
antenna check of the top's layout sees the 224 tile inputs with gates, with
the diode's allowance, and finds no violation. Where a writer gives no layer,
the script puts the gate area on the pin's own layer and the diffusion on the
highest layer of the pin's net, which is safe but strict.

The kit's antenna deck lets a diode protect every gate of its net, even where
only a metal above the gate's own joins them. A stricter form of the deck
(``make layout-checks``) counts each layer's metal unless the net, joined up
to that layer, already reaches a diode. On the final GDS of the tile and of
the top with its tiles and SRAMs merged it finds no marker (run
``layout_checks``).

Known limitations
=================

- The block carries fill cells but no metal or active fill. The kit's
  density rules, run on the release GDS of both levels outside sign-off
  (run ``layout_checks``), fail on every metal layer, as expected
  without fill. The merged top reads 29.3% Activ, 23.6% Metal1, 8.7% to
  12.1% on Metal2 to Metal5 and 9.7% on TopMetal1, against minimums of 35%
  (25% on TopMetal1). The 862 rules of the kit's DRC deck that sign-off
  runs found nothing at either level.
- The top's DRC and LVS in sign-off take the tiles and SRAMs as black
  boxes; the tile is checked in its own sign-off. The kit's whole DRC deck
  without density, run outside sign-off on the merged GDS as one layout
  (run ``layout_checks``), finds only 1,536 Metal1 pin shapes off grid, all
  inside the kit's SRAM cells (1,024 in the 256x64 and 512 in the 256x32).
  The merged GDS has not been through LVS as one layout.
- The timing models and the SPEF files of both levels are computed on the
  kit's nominal extraction at every corner, whereas sign-off scales its
  capacitance by 1.12 at the slow corner and 0.88 at the fast one. The
  models are therefore a little optimistic for setup at the slow corner and
  for hold at the fast one. Tile views with scaled wires were tried and not
  taken, since the flat timing over both levels then missed by 21 ps (run
  ``corner_views``).
- The models leave out the crossing exceptions (section Timing).
- The kit's fast SRAM view is characterized at -55 C and is used at the
  fast corner of -40 C as it is.
- The power figure comes from activity without cell delays, so glitch power
  is left out.

Left to the chip
================

- The chip's fill must cover the block and leave the keep-out empty.
- The exceptions between ``clk`` and ``reg_clk`` in section Timing must be
  declared again.
- Long chip nets into the top's inputs need diodes near the pins.
- The TopMetal2 grid and its share of the drop are the chip's, as under
  Supplies.
