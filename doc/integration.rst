===============================
Sunflower-PCA integration notes
===============================

Sunflower-PCA is delivered as one hard block, ``sunflower_pca``, which holds
four instances of the hardened ``rotation_tile`` and four SRAMs. These notes
give what the chip needs to place it, feed it, time it and test it. Ports,
registers and protocols are in the Sunflower-PCA interface description; the
floorplan, grid and budgets are derived in the specification.

Views
=====

``make top-gds top-views`` builds everything below from a clean checkout,
the tile's own views under ``build/tile/handoff`` on the way. The figures in these notes come from run ``clean_signoff``.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - File under ``build/top/handoff``
     - Content
   * - ``sunflower_pca.lef``
     - abstract, 2,138.40 x 2,249.10 um
   * - ``sunflower_pca_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing models at 1.08 V 125 C, 1.20 V 25 C and 1.32 V -40 C
   * - ``sunflower_pca_slow.spef`` (and the other corners)
     - the top's extracted wires
   * - ``sunflower_pca.v``
     - final netlist without fill cells, with the tiles as instances
   * - ``sunflower_pca.sdc``
     - the functional constraints as signed off
   * - ``build/top/final.gds``
     - the merged layout, tiles and SRAMs included

The tile's views have the same form and are needed only for flat timing of
the whole block.

Outline and pins
================

The block is placed unrotated. Its 258 signal pins lie on Metal2, Metal3 and
Metal4: pixels on the west edge, both output streams on the east edge, and
the register port, clocks, resets and scan ports on the south edge. The
north edge is taken by the keep-out of the process and temperature monitor,
427.68 um square and centred on that edge, which the block leaves empty on
every layer for the monitor's lines to the pads. The abstract blocks Metal1
to Metal5 over the rest of the die. TopMetal1 over the block carries only the
block's supply straps, and the chip should route none of its own wires there,
although the abstract leaves the gaps between the straps open.

Supplies
========

VDD and VSS are the vertical TopMetal1 straps, 4 um wide, one of each every
75.6 um, which are the block's supply pins. The chip feeds them from a
TopMetal2 grid that must meet the rule in the specification, section Power
grid: horizontal VDD and VSS pairs at most 200 um apart, the outer pairs at
most 100 um inside the south and north edges, a TopVia2 array on every
crossing with a strap of the same net, and nothing inside the keep-out. With
that grid the block's drop is 0.49% on VDD and 0.38% on VSS at the slow
corner, tiles included, out of the 3% of the requirements; the drop in the
chip's own grid and in the TopVia2 arrays comes on top.

Clocks and timing
=================

``clk`` runs at 133 MHz and ``reg_clk`` at 50 MHz, asynchronous to it, and
both at 25 MHz in scan shift. The block's clock trees start at its clock
pins. Its clock-to-output ranges show the insertion delay that the chip must
balance against:

=========  ================  ================
Corner     ``clk`` outputs   ``reg_clk`` outputs
=========  ================  ================
slow       2.68 to 4.64 ns   0.93 to 0.94 ns
typical    1.71 to 2.94 ns   0.58 to 0.59 ns
fast       1.15 to 1.93 ns   0.39 ns
=========  ================  ================

The port budgets that the block was signed off with are in the
specification, section Top ports: 3.4 ns on the pixel stream and 4.1 ns on
both output streams, each counted from the mean clock arrival at the block's
port registers, and 8 ns on the register port.

The timing models leave out the path exceptions that name ``-through`` or
``-to`` points (the timer says so when it writes them), so the crossings of
the register port, which ``sunflower_pca.sdc`` bounds with a maximum delay
and no hold check between ``clk`` and ``reg_clk``, must be declared again at
the chip. The models are computed on the kit's nominal extraction at every
corner; sign-off itself used maximum RC at the slow corner and minimum RC at
the fast one. The thinnest margin of the block is hold at the fast corner,
+0.033 ns, into a drain SRAM's write data.

Test
====

Scan uses ``scan_en``, ``test_mode`` and twenty chains on ``scan_in[19:0]``
and ``scan_out[19:0]``. Chains 0 to 3 are the top's own (1,129 to 1,130
flops, chain 3 ending through a lockup latch in the register port's
``reg_clk`` flops), and chains 4k + 4 to 4k + 7 run through tile k (831 or
832 flops each). ``test_mode`` holds both internal resets inactive, and both
clock ports are driven by the tester in shift.

Left to the chip
================

- Antennas: the abstract carries no antenna figures, and the block's own
  input pins have no diode, so long chip nets into them need the chip's own
  protection.
- Fill and density: the block carries fill cells but no metal or active
  fill, and the kit's density rules were not run on it. The chip's fill must
  cover the block.
