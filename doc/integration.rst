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

Release 1.3 is release 1.2's layouts with one change made in metal alone:
the register DROPPED at 0x44, which counts the frames that the framing rules
drop (interface, section Dropped frames), built on spare cells of the top
(section Metal-only changes). No cell was added, removed, moved or resized,
and the tile, the top's cells, pins, outline, power grid and every layer
above Metal5 are release 1.2's. Release 1.2 added clusters of spare cells to
both levels (section Spare cells), and the top's global placement keeps only
the buffers of the placer's passes below 20% overflow (run ``spare_cells``).
The outline, the floorplan and the power grid of both levels are those of
release 1.1 (run ``area_recovery``). Every figure below was read from the
release 1.3 build, in its hand-off views, layouts and sign-off reports (run
``release_1_3``), unless it names another run, and is refreshed each time
the block is closed again.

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
     - abstract, 1,900.80 x 1,833.30 um, with antenna figures on every signal
       pin
   * - ``sunflower_pca_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing models at 1.08 V 125 C, 1.20 V 25 C and 1.32 V -40 C, each
       computed on its corner's wires
   * - ``sunflower_pca_slow.spef`` (and the other corners)
     - the top's extracted wires at each corner: the nominal extraction with
       its capacitance scaled by 1.12 at the slow corner and 0.88 at the
       fast one, as sign-off scales it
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
or 0.5 ps. On the build of run ``release_1_3`` all eight committed views
equal the hand-off's; the top's are those of the changed top. The copies leave out the writer's first line, which
names the tool and its version, and any date, so that a rebuild of the same
layout gives the same files.

Placement and outline
=====================

The block is placed unrotated, with its north edge towards the pads that the
process and temperature monitor's analog lines run to. The monitor's
keep-out is the square from (760.32, 1453.14) to (1140.48, 1833.30) in block
coordinates, 380.16 um on a side (a fifth of the block's width) and centred
on the north edge at x = 950.40 um. The chip must place the block so that
this square lies under the monitor's lines. The block leaves it empty on
every layer, and the abstract leaves it open on every layer. In the release
GDS no shape reaches into the square. The only shape over it is the block's
own outline on the boundary layer (189/4).

The abstract blocks Metal1 to Metal5 over the rest of the die. TopMetal1 over
the block carries only the block's supply straps, and the chip should route
none of its own wires there, although the abstract leaves the gaps between
the straps open. TopMetal2 belongs to the chip.

Inside the block the tiles form a 2x2 array in the south-east corner of the
core. The two 256x64 block buffers stand turned at the west edge, and the two
256x32 drain buffers lie flat east of the keep-out. The final layout places
them as follows:

.. list-table::
   :header-rows: 1
   :widths: 32 18 22 28

   * - Instance
     - Orientation
     - Lower left corner (um)
     - Place
   * - ``u_block_buffer0.u_macro``
     - R90, pins east
     - (30.24, 1,018.50)
     - west edge, upper
   * - ``u_block_buffer1.u_macro``
     - R90, pins east
     - (30.24, 30.24)
     - west edge, lower
   * - ``u_drain_buffer0.u_macro``
     - R0, pins south
     - (1,180.80, 1,684.20)
     - east of the keep-out, upper
   * - ``u_drain_buffer1.u_macro``
     - R0, pins south
     - (1,180.80, 1,445.22)
     - east of the keep-out, lower
   * - ``u_tile0``
     - R0
     - (520.32, 30.24)
     - array, south-west
   * - ``u_tile1``
     - MY
     - (1,215.36, 30.24)
     - array, south-east
   * - ``u_tile2``
     - MX
     - (520.32, 725.34)
     - array, north-west
   * - ``u_tile3``
     - R180
     - (1,215.36, 725.34)
     - array, north-east

A standing block buffer takes 118.78 by 784.48 um, a drain buffer 416.64 by
118.78 um and a tile 655.20 um square. The block buffers leave the west edge
free from y = 814.72 to 1,018.50 um. The drain buffers start 40.32 um east of
the keep-out. The channel between the tile columns runs from x = 1,175.52 to
1,215.36 um, and the one between the tile rows from y = 685.44 to 725.34 um.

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
     - y 863.1 to 1,013.5
   * - east
     - score stream, ``sco_*`` (35)
     - Metal3
     - y 1,572.1 to 1,704.8
   * - east
     - factor stream, ``fac_*`` (35)
     - Metal3
     - y 1,604.0 to 1,633.4
   * - south
     - register port, both clocks and resets, ``scan_*`` and
       ``test_mode`` (121)
     - Metal2 (74) and Metal4 (47)
     - x 189.1 to 1,214.4
   * - north
     - none, the keep-out's edge
     -
     -

The pixel pins enter the west edge in the gap between the two block buffers.
On the east edge the factor stream's pins lie inside the score stream's span,
and one score pin (``sco_tdata[5]``) sits among them.

On the south edge the register port lies between x = 348.5 and 507.8 um, apart
from ``reg_wdata[17:16]``, which sit further west at x = 189.12 um, 40 um east
of the lower block buffer. ``reg_clk`` is at x = 483.84 um, ``reg_rst_n`` at
493.44 um and ``reg_ack`` at 494.40 um, all on Metal2. The top's own chains
lie at the east end of the register port, with ``scan_out[3:0]`` at x = 483.8
to 487.7 um and ``scan_in[3:0]`` just east of the port at 508.8 to 509.8 um.
The core pins lie in the channel between ``u_tile0`` and ``u_tile1``
(x = 1,175.52 to 1,215.36 um): ``rst_n`` (Metal2) at 1,176.00 um,
``test_mode`` (Metal4) at 1,183.68 um, ``clk`` (Metal4) and ``scan_en``
(Metal2) at 1,184.64 um, and the tiles' chains, ``scan_in[19:4]`` and
``scan_out[19:4]``, from 1,176.0 to 1,214.4 um.

Supplies
========

VDD and VSS are the vertical TopMetal1 straps, which are the block's supply
pins. They are 4 um wide, one of each every 75.6 um, with VDD from x = 50.24
um (20 um into the core) and VSS from x = 88.04 um. They run from about 30 um
above the south edge to about 30 um below the north edge, and the ten under
the keep-out stop at y = 1,451.50 um (VDD) and 1,452.15 um (VSS), below its
south edge. Each net has two more pieces off that pitch. VSS has two in the
channel between the tile columns at x = 1,196.36 um, one beside each row of
tiles. VDD has two beside the keep-out at x = 1,159.88 um, level with the
drain buffers. That gives 27 VDD and 26 VSS shapes. The grid generator adds
these pieces by its channel repair. Each lies in a channel between two blocked
areas (the tile columns, or the keep-out and a drain buffer's halo) in which
the regular pitch puts a strap of the other net only, and it spans that
channel's rows so that their rails of its own net are fed. The channel between
the tile columns, for example, holds the VDD strap at 1,184.24 um, while the
VSS straps on either side (1,146.44 and 1,222.04 um) fall over the tiles.
Beside the keep-out, the channel between x = 1,140.48 um and the drain buffers
holds only the VSS strap at 1,146.44 um.

The chip feeds the straps from a TopMetal2 grid that must meet the rule in the
specification, section TopMetal2 at chip integration: horizontal VDD and VSS
pairs at most 200 um apart, the outer pairs at most 100 um inside the south
and north edges, a TopVia2 array on every crossing with a strap of the same
net, and nothing inside the keep-out. The block's static drop was computed for
the coarsest such grid. Its pairs are centred at y = 100, 300, 500 and so on
to 1,700 um, with one more at 1,733.30 um (100 um below the north edge), and
the VDD strap of a pair lies 7.5 um below the centre and the VSS strap 7.5 um
above it. Each crossing with a strap of the same net is a feed point, 4 um
square, 238 on VDD and 231 on VSS. The tile was fed in the same way at the
TopVia1 arrays that the top places over ``u_tile1``, which has the sparsest
arrays of both nets (160 on VDD and 168 on VSS). There a point of the tile's
Metal5 straps lies up to 71.4 um (VDD) and 73.0 um (VSS) from the nearest
array. ``u_tile3`` gets the same arrays. ``u_tile0`` and ``u_tile2`` get 160
on VDD and 189 on VSS, and there no point lies more than 56.8 um (VDD) and
37.8 um (VSS) from the nearest array.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Static drop, slow corner
     - VDD
     - VSS
     - Limit
   * - ``sunflower_pca``
     - 0.343% (3.70 mV)
     - 0.337% (3.64 mV)
     - 1.5%
   * - ``rotation_tile``
     - 0.105% (1.13 mV)
     - 0.075% (0.81 mV)
     - 1.5%
   * - both levels
     - 0.447%
     - 0.412%
     - 3%

The drop in the chip's own grid and in the TopVia2 arrays comes on top. At
the slow corner the full-load run draws 86.81 mW, tiles and SRAMs included,
with each tile counted at the 19.16 mW of its own run. The drops and the
power come from the sign-off of both levels in run ``release_1_3``.

Clocks and resets
=================

``clk`` runs at 133 MHz and ``reg_clk`` at 50 MHz, asynchronous to it, and
both at 25 MHz in scan shift, where the tester drives them from one source in
phase. The block's clock trees start at its clock pins, so the chip delivers
each clock to its pin and balances against the insertion delay below: the
mean clock arrival over the top's own registers, which the port budgets
count from, and the clock-to-output range of the timing models.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Corner
     - ``clk``, mean arrival
     - ``reg_clk``, mean arrival
     - ``clk`` to outputs
     - ``reg_clk`` to outputs
   * - slow
     - 2.052 ns
     - 0.140 ns
     - 2.46 to 4.02 ns
     - 0.58 to 0.59 ns
   * - typical
     - 1.301 ns
     - 0.088 ns
     - 1.53 to 2.42 ns
     - 0.36 ns
   * - fast
     - 0.876 ns
     - 0.060 ns
     - 0.99 to 1.50 ns
     - 0.24 ns

All these figures are from run ``release_1_3``. The arrivals are
sign-off's, which times the top with the tiles' timing models and scales the
wires' capacitance by 1.12 at the slow corner and 0.88 at the fast one.
Sign-off also holds the port registers to the mean. At the slow corner every
``clk`` port register lies within 0.134 ns of it (0.046 ns at the fast
corner), and the farthest is the factor drain's stream select register
(``u_factor_drain.stream_select``), which is clocked early. The two
``reg_clk`` port registers lie within 0.001 ns. The flat timing over both
levels, which counts 213 registers at the ports, gives their mean as
2.084 ns at the slow corner and 0.849 ns at the fast one. The clock-to-output
ranges are read from the timing models with an ideal clock edge at the pin
and no load outside it. The upper ends of the ``clk`` range belong to
``scan_out``. ``reg_clk`` drives ``reg_ack`` and ``scan_out[3]``, whereas
``reg_rdata`` is launched by ``clk``.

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
both output streams, each counted from the mean clock arrival over the top's
own registers (section Clocks and resets), and 8 ns on the register port.
The hand-off's SDC files hold them with the rest of each mode's
constraints, resolved against the built clock tree at the slow corner.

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

The thinnest margin of the block is hold at the fast corner. In the top it
is +0.077 ns, from the factor drain's write data into drain buffer 1, and in
the tile +0.079 ns, from the tile's ``dir_in_valid[2]`` into the data input
of its direction port register (``u_direction.in_valid_q[2]``). Setup keeps
+0.467 ns in the tile and +0.692 ns in the top at the slow corner. The flat
timing over both levels keeps +0.367 ns of setup at the slow corner and
+0.091 ns of hold at the fast one (run ``release_1_3``). The read of DROPPED
is timed as every other read: its paths end at the read data register, the
nearest at +0.711 ns.

Test
====

Scan uses ``scan_en``, ``test_mode`` and twenty chains on ``scan_in[19:0]``
and ``scan_out[19:0]``. For shift the tester holds ``scan_en`` and
``test_mode`` high. The lengths below were traced in the final netlists and
checked by a shift simulation through every chain (2,170 shift cycles).

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Chains
     - Flops each
     - Note
   * - 0 to 3
     - 1,068, 1,060, 1,060 and 1,077
     - the top's own. Chain 3 ends through a lockup latch in the register
       port's eight ``reg_clk`` flops
   * - 4k + 4 to 4k + 7
     - 598, 582, 582 and 599
     - through tile k, on its ``scan_in[3:0]`` and ``scan_out[3:0]``

The chains hold 13,709 flops, 4,265 in the top and 2,361 in each tile, with
the 56 spare flops of the top and the 32 of each tile. Sixteen of the top's
spare flops, those of clusters c0 and c1, now hold DROPPED and shift in the
same places. Only the spare clusters' hold flops (7 in the top and 4 in each
tile) lie outside the chains.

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
their driver's diffusion area (0.7086 um2, or 0.7068 um2 on three stream
outputs). The other 16 inputs, ``reg_wdata[31:16]``, reach no gate. The top's
inputs have no diodes of their own, so a long chip net into one of them needs
the chip's own diode (``sg13g2_antennanp``) near the pin.

Each of the tile's 62 inputs has a diode next to its pin inside the tile,
which its abstract shows as 2.0154 um2 of diffusion. Of these inputs, 56 also
carry gate area. The other six (``dir_in_parity``, ``dir_in_row[3:0]`` and
``test_mode``) reach no gate in the one-unit tile. With these figures the
antenna check of the top's layout sees the 224 tile inputs with gates, with
the diode's allowance, and finds no violation. Where a writer gives no layer,
the script puts the gate area on the pin's own layer and the diffusion on the
highest layer of the pin's net, which is safe but strict.

The kit's antenna deck lets a diode protect every gate of its net, even where
only a metal above the gate's own joins them. A stricter form of the deck
(``make layout-checks``) counts each layer's metal unless the net, joined up
to that layer, already reaches a diode. On the final GDS of the tile and of
the changed top with its tiles and SRAMs merged it found no marker (run
``release_1_3``), as on release 1.2's.

Spare cells
===========

Both levels carry spare cells for changes made in metal only. They stand in
clusters, and every cell, tie and net of a spare is named
``spare_<cluster>_<kind><n>``.

.. list-table::
   :header-rows: 1
   :widths: 20 24 56

   * - Level
     - Clusters
     - Places (centre, um)
   * - tile
     - c0 to c3, general
     - the middle of each quarter of the core: (168, 168), (487, 168),
       (168, 487), (487, 487). Every cell of the tile lies within 320 um.
   * - top
     - c0, c1, register
     - the register port's read path, (430, 260) and (430, 400)
   * - top
     - c2 to c6, general
     - the west column (290, 790) and (350, 1,200), the band north-west of
       the array (480, 1,600), the corridor under the keep-out
       (1,000, 1,420) and the stream outputs (1,600, 1,560). Every cell
       outside the channels lies within 480 um. The channels hold none.

A general cluster has 8 flops (``sg13g2_sdfrbpq_1``, named ``dff``), 6
``nand`` (NAND2), 6 ``nor`` (NOR2), 6 ``inv``, 4 ``mux`` (MUX2), 2 ``xor``, 2
``xnor``, 2 ``aoi`` (``sg13g2_a22oi_1``), 2 ``oai`` (``sg13g2_o21ai_1``), 2
``buf`` (``sg13g2_buf_2``) and 2 ``diode`` (``sg13g2_antennanp``). A register
cluster has 8 flops, 8 NAND2, 6 NOR2, 6 inverters, 4 MUX2, 6 XOR2, 4 XNOR2,
8 AOI22, 2 OAI21, 2 buffers and 2 diodes. Each cluster also has its clock
gate ``spare_<cluster>_cg`` (``sg13g2_slgcp_1``) and the flop
``spare_<cluster>_hold``.

The tile holds 224 spare cells and the top 430, ties included. Release 1.3's
change took 112 of the top's: the flops and gates of c0 and c1 and all but a
few of their other cells, 7 cells of c2 and 12 of c3. What is left in each
cluster is listed in the specification, section Release 1.3: dropped-frames
counter. The next register of the top must take a general cluster's flops.

- Clocks. In the top the gate's clock pin is on the root clock. In the tile
  it hangs behind the tile's root clock gate (``u_activity.u_root.u_cell``),
  as the gate of every data register does, so that taking over such a
  register only moves a spare gate's enable. The tree is built and balanced
  with the gates in place. Each gate's output ``spare_<cluster>_gclk`` clocks
  the cluster's 8 flops and nothing else. In the top and in the tile's c0 and
  c3 it reaches them through one clock-tree buffer (``sg13g2_buf_2``, or
  ``sg13g2_buf_4`` in the top's c6). In the tile's c1 and c2 the tree has a
  pair of inverters there instead (``sg13g2_inv_1``, then ``sg13g2_inv_8``
  in c1 and ``sg13g2_inv_2`` in c2). The gate's test enable is on
  ``scan_en``. Its functional enable is on ``spare_<cluster>_enable``, the
  output of the hold flop, which runs on the free-running clock with its
  reset pin tied active and so holds the enable low. The spare flops are
  clocked only in shift. In the top's c0 and c1 the enable is the framing
  strobe since release 1.3, and their hold flops stay in reset with their
  outputs open.
- Scan. Each cluster's flops form a run inside the chain of the nearest chain
  flop, so the chains' lengths include them.
- Ties. Every input of a spare is tied, flops' ``D`` and gates' inputs low and
  flops' ``RESET_B`` high, by a tie cell of the cluster shared by at most 8
  pins. Outputs are open. Gates, diodes and ties are ``dont_touch``. A tie
  cell whose pins a change took all keeps its net without loads (13 in the
  top since release 1.3).

Metal-only changes
==================

A change of function on the released base is made in metal alone, on the
spare cells, by the ECO stage of each level. It starts from the release's
routed layout, checks that the layout's GDS has the digest that the release's
manifest (``runs/release_1_2_manifest.txt``) gives, applies a patch, destroys
and reroutes the nets whose pins changed, and writes the changed layout, GDS,
netlist and views under ``build/eco``. It adds, moves, resizes and removes no
cell, and it fails if the cells, pins, grid or outline of the two layouts
differ, if the router leaves a violation, or if an antenna violation is left.

A patch is a short text file, one command a line:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Line
     - Meaning
   * - ``spare CELL``
     - take a spare cell, which must be free: its output open and its inputs
       on their tie nets
   * - ``net NAME``
     - declare a new net
   * - ``connect CELL/PIN NET``
     - move a pin onto a net
   * - ``disconnect CELL/PIN``
     - leave a pin open

To take over a register, connect the spare flop's ``D`` to the new
next-state logic and its ``RESET_B`` to the register's reset net, move the
cluster gate's ``GATE`` pin from ``spare_<cluster>_enable`` to the enable of
the register's own clock gate, and move the register's functional loads to
the spare flop's output ``spare_<cluster>_q<n>``. The spare flop keeps its
place in the scan chain, also where its output reaches the next chain flop
through a hold buffer. An antenna violation on a rerouted net is cured by a
change of layers or by connecting one of the cluster's diodes in the patch.

The stage and its checks run as::

    make tile-metal-eco ECO_TILE_PATCH=FILE
    make top-metal-eco ECO_TOP_PATCH=FILE
    make eco-signoff-tile eco-signoff-top eco-checks

``ECO_TILE_BASE`` and ``ECO_TOP_BASE`` name the released layouts (by default
the build's own, which the stage builds first) and ``ECO_MANIFEST`` the
manifest. The stage rejects a patch that names an occupied spare, an unknown
cell, pin or net, or a cell that is not a spare where a spare is required
(``make metal-eco-reject``). The sign-off configurations
``signoff/rotation_tile_eco.toml`` and ``signoff/sunflower_pca_eco.toml``
freeze the release's base layers, pins, outline and ports, and prove the
change equal to the released netlist, which suits a change that keeps the
function. A change of function has a configuration of its own, as release
1.3's ``signoff/sunflower_pca_dropped.toml``: the same frozen layers, pins,
outline and ports, goals of no cell added, removed, moved or resized, and
equivalence with a new synthesis of the patched RTL, which make builds from
the patches in ``eco/`` on a copy of the frozen sources (``make
change-sources change-synth``). The router also moves wires of
neighbouring nets, clock nets among them, so the stage lists every net whose
wiring changed and times the variant on its own extraction.

The stage was qualified on release 1.2's own build (run
``eco_qualification``). In the tile, cluster c3 took over ``x_partial[0]`` of
the rotation unit's first gain stage, 262 um away, with two NAND2, a NOR2, an
inverter, a MUX2, an XOR2, a flop and the clock gate; in the top, cluster c0
took over bit 17 of the register port's block counter with a NAND2, a NOR2,
an inverter, a MUX2, an XOR2, a flop and the clock gate. The tile's change
rerouted 18 nets and the top's 19, the router moved no other net, and each
stage took under 10 s (under a minute with GDS and views). Both changed
levels gave SIGNOFF PASS with their ECO configurations, and the scan shift,
gating share and flat timing checks passed on them. The top's change cost no
slack. The tile's cost 0.28 ns of setup (+0.185 ns left), because the patch
reads nets of a carry chain whose small drivers then also drive wires to the
cluster; a change that reads critical nets from afar should take them
through one of the cluster's buffers.

Release 1.3's change is ``eco/sunflower_pca_dropped.patch``: DROPPED's 16
flops are those of c0 and c1, whose gates the framing strobe opens; the
increment and the decode of 0x44 stand in c0 and c1; and each read bit takes
the count ahead of the read data register's load select, in the cluster
nearest its read path (c0 to c3). It took 112 spare cells and changed the pins
of 188 nets (186 rerouted, the hold flops' two enables removed), and the
router moved 47 other nets, four clock leaves of the register port among
them, on Metal1 to Metal5. The stage took 7 s, and 38 s with the GDS and the
views. The changed top gave SIGNOFF PASS with the release bars, with no cell
added, removed, moved or resized and the base layers unchanged (run
``release_1_3``; the trials that led to the patch are in run
``dropped_counter``).

Known limitations
=================

- The block carries fill cells but no metal or active fill. The kit's
  density rules, run on the release GDS of both levels outside sign-off
  (run ``release_1_3``), fail on every metal layer, as expected without
  fill. The merged top reads 30.1% Activ, 25.7% Metal1, 9.7% to 13.4% on
  Metal2 to Metal5 and 9.8% on TopMetal1, against minimums of 35% (25% on
  TopMetal1). In a release run of a layout of over 10,000 cells, sign-off
  leaves out the kit's extra rules and runs 590 rules of the kit's DRC deck,
  which found nothing at either level.
- The top's DRC and LVS in sign-off take the tiles and SRAMs as black
  boxes, and the tile is checked in its own sign-off. The kit's whole DRC
  deck without density, run outside sign-off on release 1.1's merged GDS as
  one layout (run ``layout_checks_1_1``), found only 1,536 Metal1 pin shapes
  off grid, all inside the kit's SRAM cells (1,024 in the 256x64 and 512 in
  the 256x32), as on release 1.0's layout. It has not been run on the
  layouts of releases 1.2 and 1.3. The merged GDS has not been through LVS as one
  layout.
- The timing models and the SPEF files of both levels are computed on each
  corner's wires in the way sign-off computes them: the kit's nominal
  extraction with its capacitance scaled by 1.12 at the slow corner and
  0.88 at the fast one. The wire resistance is the nominal one at every
  corner, in the views as in sign-off.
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
