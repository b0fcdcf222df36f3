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

Every figure below was read from the hand-off views, layouts and sign-off
reports of run ``release_1_8`` unless it names another run, and is
refreshed each time the block is closed again.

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
     - abstract, 1,982.40 x 1,931.58 um, with antenna figures on every signal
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
chip needs only for flat timing of the whole block. ``build/handoff/power``
holds the standard-cell power of the bench's full-load, quarter-load and idle
runs, with the netlist, parasitics and activity that each figure came from.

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
or 0.5 ps. In run ``release_1_8`` all eight committed views equal the
hand-off's byte for byte. The copies leave out the writer's first line, which
names the tool and its version, and any date, so that a rebuild of the same
layout gives the same files.

Placement and outline
=====================

The block is placed unrotated, with its north edge towards the pads that the
process and temperature monitor's analog lines run to. The monitor's
keep-out is the square from (792.96, 1,535.10) to (1,189.44, 1,931.58) in
block coordinates, 396.48 um on a side (a fifth of the block's width) and
centred on the north edge at x = 991.20 um. The chip must place the block so that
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
     - (30.24, 1,116.78)
     - west edge, upper
   * - ``u_block_buffer1.u_macro``
     - R90, pins east
     - (30.24, 30.24)
     - west edge, lower
   * - ``u_drain_buffer0.u_macro``
     - R0, pins south
     - (1,249.44, 1,782.48)
     - east of the keep-out, upper
   * - ``u_drain_buffer1.u_macro``
     - R0, pins south
     - (1,249.44, 1,543.50)
     - east of the keep-out, lower
   * - ``u_tile0``
     - R0
     - (521.28, 30.24)
     - array, south-west
   * - ``u_tile1``
     - MY
     - (1,256.64, 30.24)
     - array, south-east
   * - ``u_tile2``
     - MX
     - (521.28, 765.66)
     - array, north-west
   * - ``u_tile3``
     - R180
     - (1,256.64, 765.66)
     - array, north-east

A standing block buffer takes 118.78 by 784.48 um, a drain buffer 416.64 by
118.78 um and a tile 695.52 um square. The block buffers leave the west edge
free from y = 814.72 to 1,116.78 um. The drain buffers start 60.00 um east of
the keep-out, and the channel between them and the keep-out is blocked for
cells beside both buffers, because every wire from the corridor under the
keep-out to the drain buffers and the north-east corner passes through it. Only where it opens into the strip between the two
drain buffers (y = 1,702.28 to 1,742.48 um) does it hold cells, 23 repair and
hold buffers in the final layout. The channel between the tile columns runs
from x = 1,216.80 to 1,256.64 um, and the one between the tile rows from
y = 725.76 to 765.66 um.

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
     - y 909.3 to 1,111.7
   * - east
     - score stream, ``sco_*`` (35)
     - Metal3
     - y 1,605.7 to 1,759.4
   * - east
     - factor stream, ``fac_*`` (35)
     - Metal3
     - y 1,486.4 to 1,731.7
   * - south
     - register port, both clocks and resets, ``scan_*`` and
       ``test_mode`` (121)
     - Metal2 (77) and Metal4 (44)
     - x 189.1 to 1,255.7
   * - north
     - none, the keep-out's edge
     -
     -

The pixel pins enter the west edge in the gap between the two block buffers.
On the east edge the factor stream's data pins (``fac_tdata``, y = 1,703.9
to 1,731.7 um) lie inside the score stream's span, with two score pins
(``sco_tdata[13]`` and ``sco_tdata[14]``) among them. The factor stream's
``fac_tready``, ``fac_tvalid`` and ``fac_tlast`` stand apart further south,
at y = 1,486.4 to 1,488.1 um, below the lower drain buffer.

On the south edge the register port lies between x = 359.0 and 481.9 um, apart
from ``reg_wdata[31:16]``, which sit further west at x = 189.12 to 195.84 um,
40 um east of the lower block buffer. ``reg_req`` is at x = 465.60 um,
``reg_clk`` at 469.44 um, ``reg_ack`` at 472.32 um and ``reg_rst_n`` at
481.92 um, all on Metal2. The top's own chains are split:
``scan_in[3:0]`` lie just east of ``reg_wdata[31:16]`` at x = 196.80 to
197.76 um, and ``scan_out[3:0]`` at the east end of the register port at
483.84 to 485.76 um. The core pins lie in the channel between ``u_tile0``
and ``u_tile1`` (x = 1,216.80 to 1,256.64 um): ``rst_n`` (Metal2) at
1,217.28 um, ``test_mode`` (Metal4) at 1,224.96 um, ``clk`` (Metal4) and
``scan_en`` (Metal2) at 1,225.92 um, and the tiles' chains, ``scan_in[19:4]``
and ``scan_out[19:4]``, from 1,217.28 to 1,255.68 um.

Every signal pin of the top except the two clocks, ``test_mode`` and the
unread ``reg_wdata[31:16]`` has a buffer of its own (239 in all), and so does
every pin of the tile except ``clk`` and the six inputs that reach no gate
(121, section Antennas). Each such buffer is placed at the free site
nearest its pin before global placement, so the chip sees a short stub and
one buffer's pin, and the logic behind the port comes to the edge. In the
final layout every buffer of the tile stands within 30 um of its pin
(29.4 um at most), and every buffer of the top within 50 um except three,
which are listed under Known limitations. Hold repair made 62 of the top's
port buffers into delay cells (51 ``sg13g2_dlygate4sd3_1`` and 11
``sg13g2_dlygate4sd2_1``), on 60 of the ``pix_tdata`` pins, ``pix_tlast`` and
``scan_in[0]``, and they stay where the buffers stood.

Supplies
========

VDD and VSS are the vertical TopMetal1 straps, which are the block's supply
pins. They are 4 um wide, one of each every 75.6 um, with VDD from x = 50.24
um (20 um into the core) and VSS from x = 88.04 um. They run from about 30 um
above the south edge to about 30 um below the north edge, and the eleven
under the keep-out stop at y = 1,533.46 um, below its south edge. VDD has
four more pieces off that pitch, which the grid generator adds by its channel
repair, so there are 30 VDD and 25 VSS shapes. The channel between the tile
columns lies between two blocked areas, and the regular pitch puts only the
VSS strap at 1,222.04 um into it, while the VDD straps on either side
(1,184.24 and 1,259.84 um) fall over the tiles. Two VDD pieces at
x = 1,239.68 um, one beside each row of tiles, feed the rails of the
channel's rows. The channel between the keep-out and the drain buffers holds
the same VSS strap, and two VDD pieces at x = 1,203.20 um, one beside each
drain buffer, do the same there.

The chip feeds the straps from a TopMetal2 grid that must meet the rule in the
specification, section TopMetal2 at chip integration: horizontal VDD and VSS
pairs at most 200 um apart, the outer pairs at most 100 um inside the south
and north edges, a TopVia2 array on every crossing with a strap of the same
net, and nothing inside the keep-out. The block's static drop was computed for
the coarsest such grid. Its pairs are centred at y = 100, 300, 500 and so on
to 1,700 um, with one more at 1,831.58 um (100 um below the north edge), and
the VDD strap of a pair lies 7.5 um below the centre and the VSS strap 7.5 um
above it. Each crossing with a strap of the same net is a feed point, 4 um
square, 256 on VDD and 240 on VSS. The lower VDD piece beside the drain
buffers (x = 1,203.20 um, y = 1,537.83 to 1,667.61 um) lies between two pairs
and gets no feed point, so it is fed through the block's own grid, in which
sign-off finds no shape cut off. The tile was fed in the same way at the
TopVia1 arrays that the top places over its tiles, 198 on each net over
every tile. Over ``u_tile1`` and ``u_tile3`` a point of the tile's Metal5
straps lies up to 68.7 um (VDD) and 39.6 um (VSS) from the nearest array,
and over ``u_tile0`` and ``u_tile2`` up to 48.1 um (VDD) and 60.3 um (VSS).
The tile's drop was therefore computed with the arrays over ``u_tile1`` for
VDD and over ``u_tile0`` for VSS.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Static drop, slow corner
     - VDD
     - VSS
     - Limit
   * - ``sunflower_pca``
     - 0.443% (4.78 mV)
     - 0.444% (4.80 mV)
     - 1.5%
   * - ``rotation_tile``
     - 0.090% (0.97 mV)
     - 0.071% (0.77 mV)
     - 1.5%
   * - both levels
     - 0.533%
     - 0.515%
     - 3%

The drop in the chip's own grid and in the TopVia2 arrays comes on top. The
top's worst point on both nets is a leaf buffer of the clock tree in the
channel between the tile columns, just north of the crossing of the
channels (``clkbuf_leaf_1_clk`` at 1,236.7, 788 um). At the slow corner the
full-load run draws 87.56 mW, tiles and SRAMs included, with each tile
counted at the 19.41 mW of its own run.
The drops and the power come from the sign-off of both levels in run
``release_1_8``.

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
     - 2.128 ns
     - 0.571 ns
     - 2.50 to 4.11 ns
     - 0.98 to 1.02 ns
   * - typical
     - 1.349 ns
     - 0.361 ns
     - 1.56 to 2.48 ns
     - 0.62 to 0.65 ns
   * - fast
     - 0.901 ns
     - 0.242 ns
     - 1.02 to 1.56 ns
     - 0.41 to 0.43 ns

All these figures are from run ``release_1_8``. The arrivals are
sign-off's, which times the top with the tiles' timing models and scales the
wires' capacitance by 1.12 at the slow corner and 0.88 at the fast one.
Sign-off also holds the port registers to the mean. At the slow corner every
``clk`` port register lies within 0.093 ns of it (0.069 ns at the fast
corner), and the farthest is the ``pix_tready`` register
(``u_pixel_input.pix_tready``), which is clocked early. The 31 ``reg_clk``
port registers lie within 0.009 ns. The flat timing over both levels gives
the mean over the registers at the ports as 2.195 ns at the slow corner and
0.893 ns at the fast one. The clock-to-output ranges are read from
the timing models with an ideal clock edge at the pin and no load outside
it. The upper ends of the ``clk`` range belong to the tiles' chain outputs
(4.11 ns on ``scan_out[8]`` at the slow corner). At the slow corner the
score and factor streams settle by 3.39 ns, ``pix_tready`` by 3.55 ns and
``reg_rdata`` by 2.65 ns, which the
processor takes on ``reg_clk`` under the crossing exception in section
Timing. ``reg_clk`` drives ``reg_ack`` and ``scan_out[3]``, whereas
``reg_rdata`` is launched by ``clk``.

``rst_n`` resets the core and ``reg_rst_n`` the register port. Both are
active low and asserted asynchronously, and each is released inside the
block through two-flop synchronizers, so the chip can drive them from any
source. ``rst_n`` is released on ``clk`` and ``reg_rst_n`` on ``reg_clk``.
The synchronized register-port reset also clears the register port's
phases on ``clk``, so a core reset leaves the handshake alone. What each reset alone does at the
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
inputs set up to ``reg_clk``, as the processor times them, but ``reg_rdata``
is launched by ``clk``, although the processor takes it on ``reg_clk``. The block bounds those
paths with these exceptions:

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Paths
     - Exception
     - Reason
   * - ``reg_clk`` to ``clk``
     - maximum delay 15.0 ns without clock latency, no hold check
     - the request phase enters through a two-flop synchronizer, and
       ``clk`` uses the port's address, direction and data registers three
       ``clk`` edges after its first stage, while they hold until the served
       phase returns. The same bound covers the synchronized register-port
       reset into the ``clk`` side's phases
   * - ``clk`` to ``reg_clk``
     - maximum delay 20.0 ns without clock latency, no hold check
     - the served phase returns through a two-flop synchronizer, and
       ``reg_rdata`` is loaded at the ``clk`` edge that flips it
   * - from ``rst_n``
     - maximum delay 7.518 ns, no hold check
     - released through a synchronizer, asserted asynchronously
   * - from ``reg_rst_n``
     - maximum delay 20.0 ns, no hold check
     - released through a synchronizer, asserted asynchronously
   * - ``reg_clk`` to ``clk``, shift mode
     - maximum delay 40.0 ns without clock latency, no hold check
     - while shifting, the register port's ``reg_clk`` registers carry
       nothing into the ``clk`` flops, and the chain into the ``reg_clk`` flops is timed
       normally

The timing models leave out every exception that names a ``-to`` or
``-through`` point (the timer warns when it writes them), so the chip must
declare the ones between the clocks again, in functional and in shift mode.
Declaring the reset bounds again does no harm. The models are written from
the functional constraints with ``scan_en`` left free, so they also hold the
scan paths.

The thinnest margin of the block is hold at the fast corner. In the top it
is +0.061 ns, from ``reg_addr[2]`` into the register port's own address
register (``u_register_port.field_address[2]``) on ``reg_clk``, and in the
tile +0.093 ns, from the sample register ``smp_data_q[13]`` into the scan
input of a drain entry (``u_drain.g_entry[3].value[10]``). Setup keeps
+0.519 ns in the tile and +0.981 ns in the top at the slow corner, on the
top's path from ``sco_tready`` into the score FIFO. The flat timing over
both levels keeps +0.435 ns of setup at the slow corner, in the tiles'
micro-rotation registers, and +0.062 ns of hold at the fast one, on the
same path from ``reg_addr[2]``.

Test
====

Scan uses ``scan_en``, ``test_mode`` and twenty chains on ``scan_in[19:0]``
and ``scan_out[19:0]``, shifted at up to 25 MHz. The tester holds
``test_mode`` high throughout, and drives ``scan_en`` high to shift and low
for a capture. The chip's test logic must change ``scan_en`` only inside
this window after the rising edge of ``clk`` at the block's pin:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - ``scan_en`` change
     - Time after the ``clk`` edge
     - Why
   * - earliest
     - 5 ns
     - the clocks reach the block's flops about 2.2 ns after the edge at
       the slow corner (the latest at 2.29 ns), and a change right after
       the edge would race them into the flops whose clocks arrive late
   * - latest
     - 20 ns
     - the shift mode's budget, half of the 40 ns period, leaves the
       enable tree, which reaches 4,357 pins in the top and 2,437 in each
       tile, the rest of the period. Sign-off's shift mode keeps at least
       15.3 ns of setup in the top and 13.8 ns in the tile

The shift mode of the hand-off's constraints times ``scan_en`` as data
within that window, and the scan shift simulation drives it inside the
window, with a capture cycle between two loads, and fails on any change
outside it. The lengths below were traced in the final netlists and checked
by that simulation through every chain (4,380 shift cycles at the top).

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Chains
     - Flops each
     - Note
   * - 0 to 3
     - 1,087, 1,071, 1,063 and 1,087
     - the top's own. Chain 3 ends through a lockup latch in the 33
       ``reg_clk`` flops of the register port and its reset synchronizer
   * - 4k + 4 to 4k + 7
     - 598, 582, 590 and 591
     - through tile k, on its ``scan_in[3:0]`` and ``scan_out[3:0]``

The chains hold 13,752 flops, 4,308 in the top and 2,361 in each tile, with
the 56 spare flops of the top and the 32 of each tile. Only the spare
clusters' hold flops (7 in the top and 4 in each tile) lie outside the
chains.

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
their driver's diffusion area (0.7086 um2 on each, 0.7068 um2 on
``scan_out[3]``). The other 16 inputs,
``reg_wdata[31:16]``, reach no gate. The top's inputs have no diodes of their
own, so a long chip net into one of them needs the chip's own diode
(``sg13g2_antennanp``) near the pin.

Each of the tile's 62 inputs has a diode next to its pin inside the tile,
which its abstract shows as 2.0154 um2 of diffusion. Of these inputs, 56 also
carry gate area. The other six (``dir_in_parity``, ``dir_in_row[3:0]`` and
``test_mode``) reach no gate in the one-unit tile. With these figures the
antenna check of the top's layout sees the 224 tile inputs with gates, with
the diode's allowance, and finds no violation. The top places no diode
of its own beside the gates that the tiles drive, since the tile's abstract
carries these figures, and the router repairs the top's antennas itself. Where a writer gives no layer,
the script puts the gate area on the pin's own layer and the diffusion on the
highest layer of the pin's net, which is safe but strict.

The kit's antenna deck lets a diode protect every gate of its net, even where
only a metal above the gate's own joins them. A stricter form of the deck
(``make layout-checks``) counts each layer's metal unless the net, joined up
to that layer, already reaches a diode. On the final GDS of the tile and of
the top with its tiles and SRAMs merged it found no marker (runs
``release_1_7`` and ``release_1_8``, on the working build's GDS).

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
     - the middle of each quarter of the core: (179, 180), (517, 180),
       (179, 516), (517, 516). Every cell of the tile lies within 340 um
       (334.6 um at most).
   * - top
     - c0, c1, register
     - the register port's read path, (430, 260) and (430, 400)
   * - top
     - c2 to c6, general
     - the west column (290, 840) and (350, 1,250), the band north-west of
       the array (480, 1,699), the corridor under the keep-out
       (991, 1,498) and the stream outputs (1,607, 1,611), whose cells
       stand around the lower drain buffer. Every cell outside the channels
       lies within 500 um (486.5 um at most). The channels hold none.

A general cluster has 8 flops (``sg13g2_sdfrbpq_1``, named ``dff``), 6
``nand`` (NAND2), 6 ``nor`` (NOR2), 6 ``inv``, 4 ``mux`` (MUX2), 2 ``xor``, 2
``xnor``, 2 ``aoi`` (``sg13g2_a22oi_1``), 2 ``oai`` (``sg13g2_o21ai_1``), 2
``buf`` (``sg13g2_buf_2``) and 2 ``diode`` (``sg13g2_antennanp``). A register
cluster has 8 flops, 8 NAND2, 6 NOR2, 6 inverters, 4 MUX2, 6 XOR2, 4 XNOR2,
8 AOI22, 2 OAI21, 2 buffers and 2 diodes. Each cluster also has its clock
gate ``spare_<cluster>_cg`` (``sg13g2_slgcp_1``) and the flop
``spare_<cluster>_hold``.

The tile holds 224 spare cells and the top 430, ties included. Every
cluster is whole: no spare is taken, every input is on its tie net and every
output is open, apart from the flops' scan connections.

- Clocks. In the top the gate's clock pin is on the free-running core
  clock. In the tile it hangs behind the tile's root clock gate
  (``u_activity.u_root.u_cell``), as the gate of every data register does,
  so that taking over such a register only moves a spare gate's enable. The
  tree is built and balanced with the gates in place. Each gate's output
  ``spare_<cluster>_gclk`` clocks the cluster's 8 flops and nothing else. In
  the top it reaches them through one clock-tree buffer (``sg13g2_buf_2``,
  or ``sg13g2_buf_8`` in c6). In the tile the tree has a pair of inverters
  there instead (``sg13g2_inv_2`` then ``sg13g2_inv_4`` in c0, two
  ``sg13g2_inv_2`` in c1, ``sg13g2_inv_1`` then ``sg13g2_inv_2`` in c2), and
  one ``sg13g2_buf_16`` in c3. The gate's test enable is
  on ``scan_en``. Its functional enable is on ``spare_<cluster>_enable``,
  the output of the hold flop, which runs on the free-running clock with its
  reset pin tied active and so holds the enable low. The spare flops are
  clocked only in shift.
- Scan. Each cluster's flops form a run inside the chain of the nearest chain
  flop, so the chains' lengths include them. In both levels the last spare
  flop reaches the next chain flop directly.
- Ties. Every input of a spare is tied, flops' ``D`` and gates' inputs low and
  flops' ``RESET_B`` high, by a tie cell of the cluster shared by 4 to 8
  pins. Outputs are open. Gates, diodes and ties are ``dont_touch``.

Metal-only changes
==================

A change of function on the released base is made in metal alone, on the spare
cells, by the ECO stage of each level. It starts from the release's routed
layout, checks that the layout's GDS has the digest that the release's
manifest gives, applies a patch, destroys and reroutes the nets whose pins
changed, and writes the changed layout and netlist, from which the level's
GDS and views are made as for a new run. It adds, moves, resizes and removes no cell, and it fails if
the cells, pins, grid or outline of the two layouts differ, if the router
leaves a violation, or if an antenna violation is left.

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
next-state logic and its ``RESET_B`` to the register's reset net (through
the cluster's buffer where the reset tree's leaf already drives eight
pins), move the
cluster gate's ``GATE`` pin from ``spare_<cluster>_enable`` to the enable of
the register's own clock gate, and move the register's functional loads to
the spare flop's output ``spare_<cluster>_q<n>``. The spare flop keeps its
place in the scan chain, also where its output reaches the next chain flop
through a hold buffer. An antenna violation on a rerouted net is cured by a
change of layers or by connecting one of the cluster's diodes in the patch.

Release 1.8's top is such a change of release 1.7's. ``make top-gds``
builds release 1.7's layout again from its commit, 3a377eb, in a tree of its
own under ``build/base`` (``make top-base``, which needs the repository's
history), and the stage holds that GDS to ``runs/release_1_7_manifest.txt``
before it applies ``eco/sunflower_pca_open_until_ack.patch`` (``make
top-metal``, with ``make top-metal-picture`` for a picture of the rewired
nets). The patch takes a NAND2 and an inverter of cluster c0, about 250 um
from the register port, so that the open flag's next state reads
``served & reg_req`` where it read ``served``. The top's sign-off
configuration freezes release 1.7's ports, pins, outline and base layers,
and proves the changed layout equal to a new synthesis of the RTL and to the
RTL itself. ``TOP_FINAL=11_eco`` builds the top by a new run of this tree's
own stages instead.

A patch names the cells and nets of one layout, among them nets that the
flow named (``net2602``, the input buffer of ``reg_req``, in release 1.8's
patch), so it must be checked against the layout that it is applied to. A
name that meant another net there would leave a layout that the equivalence
checks of sign-off refuse. The router can also move wires of neighbouring
nets, so the stage lists every net whose wiring changed (7 in release 1.8's
change) and times the change on its own extraction.

The stage was qualified on release 1.4's layouts with two patches that keep
the function and take over a real register bit with spare cells
(``eco/rotation_tile_qualify.patch`` and ``eco/sunflower_pca_qualify.patch``),
three patches that it must refuse (``make metal-eco-reject``) and sign-off
configurations of their own (``signoff/rotation_tile_eco.toml`` and
``signoff/sunflower_pca_eco.toml``), all with the targets of
``flow/eco.mk`` at commit 9b11d04 (run ``eco_qualification``). Their patches
name nets of release 1.4's layouts and were not run on later ones.

Known limitations
=================

- The block carries fill cells but no metal or active fill. The kit's
  density rules, run on the release GDS of both levels outside sign-off
  (runs ``release_1_7`` and ``release_1_8``), fail on every metal layer,
  as expected without fill. The merged top reads 29.7% Activ, 24.3%
  Metal1, 9.6% to 12.5% on Metal2 to Metal5 and 9.7% on TopMetal1, against
  minimums of 35% (25% on TopMetal1). Sign-off on the working build before
  runs ``release_1_7`` and ``release_1_8`` ran the kit's DRC deck with its
  extra rules (862 rules) at both levels and found nothing. A release run
  of a layout of over 10,000 cells leaves the extra rules out, and runs
  ``release_1_7`` and ``release_1_8`` ran 590 rules and found nothing.
- The top's DRC and LVS in sign-off take the tiles and SRAMs as black
  boxes, and the tile is checked in its own sign-off. The kit's whole DRC
  deck without density, run outside sign-off on release 1.4's merged GDS as
  one layout (run ``release_1_4``), found only 1,536 Metal1 pin shapes off
  grid, all inside the kit's SRAM cells (1,024 in the 256x64 and 512 in the
  256x32). This deck has not been run on the layouts of runs
  ``release_1_5`` to ``release_1_8``. The merged GDS has
  not been through LVS as one layout.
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
- The floorplan check holds the top's port buffers within 50 um of their
  pins at placement. It excepts ``pix_tvalid``, ``pix_tready``,
  ``pix_tlast`` and ``scan_in[6]``, and the first three stand 64.2 to
  74.8 um off, the others within 44.2 um. It does not read the final
  layout, where legalization after repair can move a buffer on.
- The top carries 600 hold buffers. Of these, 256 delay the pixel input's
  phase sums and means, 111 its write data into the block buffers and 83
  the factor drain's writes into the drain buffers, whose hold time is
  about 1 ns at the slow corner.
- The metal-only stage's refused patches were run on release 1.4's layouts
  only (run ``eco_qualification``), and its cure of an antenna by a spare
  diode has never been exercised. On release 1.7's layout the stage made
  release 1.8's change, which sign-off proves.

Left to the chip
================

- The chip's fill must cover the block and leave the keep-out empty.
- The exceptions between ``clk`` and ``reg_clk`` in section Timing must be
  declared again.
- Long chip nets into the top's inputs need diodes near the pins.
- The chip's test logic must change ``scan_en`` only inside the window of
  section Test.
- The TopMetal2 grid and its share of the drop are the chip's, as under
  Supplies.
