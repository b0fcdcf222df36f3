Dropped-frames counter in metal
===============================

Runs ``dropped_counter``: the register DROPPED (0x44) of release 1.3, made
on the spare cells of release 1.2's routed top by the metal-only stage, from
the first layout patch to the one that was released. The layouts, the stage's
reports and the sign-off runs below are those of the working build, which was
rebuilt from the frozen sources and whose GDS digests equal release 1.2's
manifest. The released patch's rehearsal, ``make signoff`` with ``--record``
from commit bb74ed6, recorded the change's figures (commit 84db3e4). The
release run (run ``release_1_3``) gave the same changed layout byte for byte.

Change
------

STATUS.framing_error is sticky, so software learns that a block was dropped
since it last cleared the bit, but not how many. Release 1.3 adds the
read-only register DROPPED at 0x44 (Sunflower-PCA interface, section Dropped
frames), which counts the pulses of the pixel input's framing strobe, one for
each frame that the framing rules drop. The release takes the change as a
production block takes a functional change after its base layers are fixed.
The RTL change is written and verified, and the released top takes it on its
spare cells through new wires only. The tile does not change.

In release 1.3 the frozen RTL, bench and scripts stayed as they were, so that
make still built release 1.2's layouts, and the change was two patches that
make applied to a copy of the sources in ``build/change/src``. Release 1.4
folded both into the sources, and the patches stay at release 1.3's commit:

- ``eco/dropped_rtl.patch`` adds to the register port a 16-bit counter behind
  its own clock gate, enabled by the framing strobe as BLOCKS is by its own,
  cleared by the core reset, and a case of the read value for 0x44. The read
  data register is unchanged, so a write to 0x44 loads nothing.
- ``eco/dropped_bench.patch`` adds a drop counter to the reference model and
  checks of DROPPED to the bench: after every row of the framing table, in
  every run's final checks, and in two new runs. ``dropped`` covers the
  table's rows, writes to 0x44, addresses 0x45 to 0xFF, a read that meets a
  drop at offsets around the counting edge, reads in the first cycle after
  each reset and a core reset in mid-block. ``dropped_wrap`` drops 65,537
  one-beat frames and reads the count at 0x7FFF, 0x8000, 0xFFFF, 0 and 1.
  The patch only adds lines.

Synthesized with the project's synthesis script, the patched top has 15,281
cells against release 1.2's 15,276. It has 16 more flops and one more clock
gate, and the rest of the logic maps a little differently, which hides the
increment and the read share in the census. The released layout patch takes
16 flops, 2 clock gates and 94 gates.

Plan
----

The register clusters c0 and c1 were sized for a 16-bit counter with its
share of the read multiplexer: 16 flops, 16 XOR or XNOR, carries of NAND and
inverter pairs, 16 AOI22 and a few decode gates (specification, section Spare
cells). The first patch followed that: the count in the 16 flops of c0 and
c1, their gates enabled by the framing strobe, the increment and the decode
in c0 and c1, and an AOI22 per read bit in place of the NAND that keeps the
read data register's bit, !(data & hold | select & count), where select is
the decode qualified by the load.

The read path was not where the clusters are. The read data register's bits
and their o21ai stand along the west column from y = 132 um to 1,198 um, and
the NOR4 trees that make the inverted read value from y = 234 um to
1,580 um, while c0 and c1 sit at y = 260 and 400 um. Eight bits lie over
500 um from both.

Trials
------

====  ===========================================================  ======================  ===============================
Run   Read share                                                   Setup (slow, stage's)   Worst new path
====  ===========================================================  ======================  ===============================
1     AOI22 per bit in c0 and c1 replacing the hold NAND; bits     -0.570 ns               ``reg_rdata[8]``, through the
      far north in c2 and c3 as NAND and multiplexer after it                              hold net's buffer chain
2     NAND of select and count and a multiplexer as AND on the     -0.119 ns               ``reg_rdata[8]``, through its
      inverted read value, at the o21ai's A1 pin; carry ripple                             NOR4 driving to c2 and back
3     run 2 with a tree for the carry into bit 8, bits 1, 8 and 9  +0.220 ns               ``reg_rdata[8]`` +0.216 ns
      at c2                                                                                (sign-off +0.174 ns)
4     bits 1, 8 and 9 take the count at their NOR4's D input       +0.301 ns               ``reg_rdata[8]``, sign-off
      (c2), bit 2 on c0's multiplexer nearest its wire                                     +0.266 ns
5     bit 8 at the NOR4 input from c3's nearest multiplexer, bits  +0.316 ns (no change)   ``reg_rdata[8]``, sign-off
      6 and 14 as XNOR in c3 (released)                                                    +0.711 ns
====  ===========================================================  ======================  ===============================

Run 1 loaded the hold select. That net leaves an OR2 and passes three
buffers to reach every bit, and the AOI22s and the load-qualified selects
added 5 long loads to its middle leaf (``net8934``, 0.108 pF), which slowed
the buffers after it, while the NAND that stayed for the far bits drove a
wire of 52 fF to c2. ``reg_rdata[8]`` lost 1.9 ns. The hold select stays
untouched from run 2 on: the count enters on the other side of the o21ai,
through the inverted read value, which the hold select passes only on a read,
so no new gate sees the hold select at all.

Run 2's ripple of 14 NAND and inverter pairs put the last count flop at
+0.108 ns. A tree of the lower byte's pairs (AOI22 NANDs in c0, two NOR and a
NAND in c1) brings the carry into bit 8 in four levels, and the counter's
worst flop is now at +1.475 ns.

Bits whose inverted value comes straight out of a NOR4 suffered most: a
NOR4_1 driving 47 fF to a cluster and back took 1.05 ns and gave a slew of
1.28 ns. From run 4 on, bits 1, 8 and 9 take the count at the NOR4's D
input, whose driver is an OR4, as a multiplexer (select ? count : input),
since every input of the NOR4 is 0 at 0x44, and the NOR4 keeps its own short
wire. In run 5 bit 8 moved to c3's multiplexer nearest its NOR4, and c3's
two XNORs, free until then, carry bits 6 and 14 (XNOR of the inverted value
with the NAND, equal to the AND since that value is 1 at 0x44).

The first trials also met two faults of the stage, fixed before run 4:
spare flop ``spare_c0_dff7`` drives the next chain flop through a hold buffer
(``hold12056``), which the stage took for a functional load, and the tie
cells whose pins were all taken were left with no pin on a net, which
sign-off counted as 13 cells removed. The stage now looks through buffers to
the scan input and keeps a tie cell's net without loads or wires.

Released change
---------------

The layout patch (``eco/sunflower_pca_dropped.patch``) is applied by the
metal-only stage to release 1.2's routed top. It names the released layout's
own nets where it taps existing logic.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Function
     - Spare cells
     - Existing nets tapped
   * - count flops, bits 0 to 7 and 8 to 15
     - the 8 flops of c0 and of c1, in the order of their scan chain
     - four leaves of the core reset's tree (``net11181``, ``net5493``,
       ``net7454``, ``net7620``) for their resets
   * - clock
     - the gates of c0 and c1, enable moved from the hold flop to the strobe
     - the framing strobe ``_1825_`` (``u_pixel_input.framing_error``)
   * - increment
     - c0: NAND, inverter, XOR and XNOR ripple for bits 0 to 7; pairs of the
       lower byte as AOI22 NANDs, with NOR and NAND in c1 for the carry into
       bit 8; c1: the ripple for bits 8 to 15
     - none
   * - decode of 0x44
     - c0: 4 NOR, 3 NAND; an inverter of the inverse select in c0 to c3,
       through buffers in c0 and c2
     - ``u_register_port.access_address[7:0]``
   * - read share
     - for bits 2, 3, 5, 7, 11, 13 and 15, an AOI22 as NAND of select and
       count and a multiplexer as AND with the bit's inverted value (c0,
       c1); bits 0, 4, 10 and 12 the same with a NAND (c2, c3); bits 6 and 14
       an XNOR of the inverted value with that NAND (c3); bits 1, 8 and 9 a
       multiplexer at the D input of the NOR4 that makes the inverted value
       (c2, c3)
     - the inverted read value at the A1 pin (A2 for bit 2) of each bit's
       load o21ai, or the NOR4's D input; the counts for c3 leave through 4
       buffers in c0, c1 and c2
   * - scan
     - none: the flops shift in their own chain places
     - none

The read data register loads through an o21ai per bit, whose A inputs are
the inverted read value and the hold select and whose B input keeps the
register's bit, so the count enters only through the inverted value, which
the hold select passes only on a read. At 0x44 every other term of the read
value is 0, so the multiplexer at a NOR4's input and the XNOR give the same
as the AND. Bits were given to the cluster nearest their read path, and the
three bits whose inverted value comes straight from a NOR4 far from a
cluster take the count at that NOR4's input, so that its weak output keeps its
own short wire.

The spare cells taken, by cluster:

==========  ======  =========================================================
Cluster     Taken   Cells
==========  ======  =========================================================
c0          48      8 flops, gate, 8 NAND, 6 NOR, 6 inverters, 3 MUX2, 3 XOR,
                    4 XNOR, 7 AOI22, 2 buffers
c1          45      8 flops, gate, 8 NAND, 4 NOR, 6 inverters, 4 MUX2, 4 XOR,
                    4 XNOR, 4 AOI22, 2 buffers
c2          7       NAND, inverter, 3 MUX2, 2 buffers
c3          12      5 NAND, inverter, 4 MUX2, 2 XNOR
c4 to c6    0
==========  ======  =========================================================

From ``reports/metal_eco.rpt`` and ``reports/metal_eco_wiring.rpt``::

    spares taken: 112
    nets with changed pins, routed again: 186
    nets removed, with no load left: spare_c0_enable, spare_c1_enable
    tie nets left without loads: spare_c0_hi0, ... (13)
    worst slack (ns)            base    change       eco
    setup, slow                0.316    +0.000     0.316
    hold, slow                 0.239    +0.000     0.239
    setup, fast                2.241    +0.000     2.241
    hold, fast                 0.091    +0.000     0.091
    cells, pins, grid and outline: unchanged
    nets whose wiring changed: 235 of 21584
    layers touched: Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5
    nets moved by the router: 47

=============================================  ========================================
Figure                                         Change
=============================================  ========================================
nets with changed pins                         188: 186 rerouted, 2 removed (the hold
                                               flops' enables)
other nets whose wiring the router moved       47, four clock leaves of the register
                                               port's gates among them
layers touched                                 Metal1 to Metal5, Via1 to Via4;
                                               TopMetal1 and above unchanged
stage time (rewiring and routing)              7 s
the stage with GDS and views of three corners  38 s
cells added, removed, moved, resized           0, 0, 0, 0 (sign-off's frozen check)
=============================================  ========================================

The router moved 47 nets besides the patch's own, where the qualification's
moved none. The new wires of the read share run along the register port, and
the four clock leaves among the moved nets changed the register port's clock
arrivals by a few picoseconds.

Spares left
-----------

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Cluster
     - Taken
     - Left
   * - c0 (register)
     - 48
     - 1 multiplexer, 3 XOR, 1 AOI22, 2 OAI21, 2 diodes
   * - c1 (register)
     - 45
     - 2 NOR, 2 XOR, 4 AOI22, 2 OAI21, 2 diodes
   * - c2 (general)
     - 7
     - 8 flops and gate, 5 NAND, 6 NOR, 5 inverters, 1 multiplexer,
       2 XOR, 2 XNOR, 2 AOI22, 2 OAI21, 2 diodes
   * - c3 (general)
     - 12
     - 8 flops and gate, 1 NAND, 6 NOR, 5 inverters, 2 XOR, 2 AOI22,
       2 OAI21, 2 buffers, 2 diodes
   * - c4 to c6 (general)
     - 0
     - all 43 each

The register clusters are used up, so the next register of the top needs a
general cluster's flops. The hold flops of c0 and c1 stay in reset with their
outputs open, and the tie cells whose pins were all taken keep their nets
without loads. These are the spares left on release 1.3's layout. Release
1.4 laid both levels out again with DROPPED in the RTL, and every cluster was
whole again.

Slack and power
---------------

Sign-off of the change's configuration on the working build (``--record``):

===========================  ==========================  ==========================
Figure                       Release 1.2                 Release 1.3
===========================  ==========================  ==========================
setup, slow corner           +0.693 ns                   +0.692 ns
worst path                   ``output_score[17]``        ``output_score[17]``
nearest new endpoint         ``reg_rdata[8]``            +0.711 ns
hold, fast corner            +0.077 ns                   +0.077 ns
top power, full load         86.80 mW                    86.81 mW
standard cells, full load    86.164 mW (top 9.324)       86.169 mW (top 9.329)
quarter, idle                34.4%, 11.5%                34.4%, 11.5%
===========================  ==========================  ==========================

The worst path is the release's, 1 ps slower with the moved wires. The read
data register's bits lost 0.36 to 0.90 ns each by the stage's estimate (bit
8: +1.335 to +0.739 ns), for the multiplexer and the wire to the cluster,
and the counter's worst flop stands at +1.475 ns. Hold is unchanged, the
thinnest path (into drain buffer 1) being the release's. The standard cells
of the top draw 5 uW more at full load: the benches drop no frame there, so
the count flops and their gates do not switch, and what is added is the
decode and read share, which toggle with the address of every register
access, and the longer wires of the moved nets.

Bench
-----

The bench patch adds a drop counter to the model and the runs ``dropped``
and ``dropped_wrap``. At RTL the twelve runs take 13.3 s together (9.5 s for
the frozen ten), ``dropped`` 0.95 s and ``dropped_wrap`` 2.34 s. Each of these
copies of the patched RTL failed at least one run (``--only design,bench``):

================================================  ===========================================
Bad RTL                                           Runs that failed
================================================  ===========================================
counts only while framing_error is 0              dropped, dropped_wrap, framing
misses back-to-back drops                         dropped, dropped_wrap, framing
misses count 255 without ``pix_tlast``            dropped, framing
read returns the count one clk late               dropped
read at the counting edge returns the new count   dropped
write to 0x44 clears the count                    dropped
register-port reset clears it                     dropped, reg_reset
core reset does not clear it                      dropped, core_reset
bits 31:16 not zero                               dropped, dropped_wrap, framing, reg_reset
17-bit counter; saturating at 0xFFFF              dropped_wrap
0x44 to 0x47 all read DROPPED                     dropped
gate enable stuck at 1                            all twelve
gate enable stuck at 0; increment of 2            dropped, dropped_wrap, framing, reg_reset
count bit 15 stuck at 0                           dropped_wrap
address decoded as 0x04                           dropped, dropped_wrap, framing, reg_reset
the frozen RTL of release 1.2                     dropped, dropped_wrap, framing, reg_reset
================================================  ===========================================

On the patched copy the mutants check caught 26 of 30 (19 of 20 in control
logic) in one run and 27 of 30 (18 of 20) in another, and coverage reached
99.5% of lines and 99.0% of branches. One mutant was drawn in the new logic
(``dropped[7]`` inverted), and it was caught. The survivors are all in the
frozen tile logic that release 1.2's runs also left (``direction_port.sv``
lines 90, 113 and 173 and the drain arbiter's ready), besides the
``sram_256x32`` read enable, which that run set aside.

The read that meets a drop raises ``reg_req`` 1 ns after a clk edge, not at
a ``reg_clk`` edge, since that is the only way the bench can place an access
against clk; the interface allows a request after a ``reg_clk`` edge, and no
input is sampled on ``reg_clk``. Its exact check assumes that a read and a
write raised at the same moment are carried out at the same clk edge, which
the interface does not state in so many words.

Pairing in the equivalence checks
---------------------------------

Neither netlist is renamed: the synthesis of the patched RTL calls the
counter ``u_register_port.dropped``, the layout holds spare flops, and
sign-off's equiv and rtl checks pair them by their logic and pass. A patch
that reads bit 7's count from flop 6 instead (``spare_c1_aoi1/A2`` on
``spare_c0_q6``) fails both::

    FAIL  equiv        5 of 6 items passed, 59 s
            fail registers: 1 of 4225 registers' next states differ from the synthesised netlist: u_register_port.reg_rdata[7]
    FAIL  rtl          5 of 6 items passed, 78 s
            fail registers: 1 of 4225 registers' next states differ from the RTL: u_register_port.reg_rdata[7]

Not checked
-----------

- The antenna rule needed no spare diode, so a cure by diode is still not
  exercised.
- The layout patch names nets of the released layout (``net11181``,
  ``_1825_``, ``u_register_port._00754_``), which only this release's build
  holds.
- The general clusters' flops are not used, and c0 and c1 are spent, so the
  next register of the top takes a general cluster's flops and gate.
