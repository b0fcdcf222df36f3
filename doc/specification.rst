===========================
Sunflower-PCA specification
===========================

The engine
==========

Sunflower-PCA is the principal-component projection engine of the payload
processor. It receives a hyperspectral image as blocks of 64 pixels with 16
bands each, removes the block mean of each band, and projects each centered
pixel onto four eigenvectors. The same centered pixels update the block's
16x16 upper-triangular factor R by CORDIC Givens rotations. Scores leave on one
stream while the block is processed, and the factor leaves on another at the
end of the block. The payload processor computes the eigenvectors from the
factors and loads them through a register port.

The design is hardened on IHP SG13G2 at 133 MHz. The top level
``sunflower_pca`` contains four SRAMs and four instances (``u_tile0`` to
``u_tile3``) of one hardened partition, ``rotation_tile``. The rotation array
is the triangular array of Givens rotations described in "Implementation QR
decomposition based on triangular systolic array", folded onto four tiles.
Each tile owns four columns of R and one rotation unit, and the rows of a
pixel follow each other down the diagonal. With one unit a tile takes one
pixel every 34 cycles (section Trial synthesis gives the reason).

Ports, stream formats and registers are given in the Sunflower-PCA interface
description. The tools that run each step of the flow are listed in
tools/README.rst.

Arithmetic
==========

The values below are reproduced bit for bit by the testbench's reference
model, which works pixel by pixel, and within a pixel row by row (row i's
vectoring, then its rotations in column order). The hardware runs the same
operations in the order of its schedule, but each one reads the same
operands that it reads in the model, so the results agree.

Block mean and centering
------------------------

A block is 64 pixels. For each band b, the 64 unsigned 16-bit samples are
summed into a 22-bit sum, and the mean is rounded half up::

    mean_b = (sum_b + 32) >> 6
    c      = sample - mean_b          (17-bit signed)

For example, if band 3 of a block adds up to 64,032 the mean is
(64,032 + 32) >> 6 = 1,001, and a sample of 990 is centered to -11. A sum of
64,031 gives a mean of 1,000.

Rotations
---------

Column j of the array takes ``x_j = c_j << 3``, a 24-bit two's-complement value
with three fraction bits. The entries of R are held in this format. The first
pixel of a block reads 0 in place of R, and after the 64th pixel
the 136 entries are the block's factor.

A rotation unit sign-extends its two inputs to 26 bits and runs 16
micro-rotations, i = 0 to 15::

    x' = x + d_i * (y >>> i)
    y' = y - d_i * (x >>> i)

The shifts are arithmetic and truncate towards minus infinity, and the sums
wrap at 26 bits. Direction bit ``b_i = 1`` means ``d_i = -1``. In vectoring,
``b_i`` is the sign bit of y before micro-rotation i, so y >= 0 gives
``d_i = +1`` and rotates y towards zero from above. In rotation the 16 bits are
given. We call the results after micro-rotation 15 x16 and y16. Each 26-bit
result v is then corrected for the CORDIC gain::

    g(v) = sat24((v * 39797 + 32768) >>> 16)

The constant 39797 is 1/K in unsigned Q0.16 (0.60725), where K = 1.64676 is
the product of sqrt(1 + 2^-2i) over i = 0 to 15. ``sat24`` clamps to
[-2^23, 2^23 - 1].

.. list-table::
   :header-rows: 1
   :widths: 22 14 10 54

   * - Operation
     - x input
     - y input
     - Results
   * - vectoring of row i
     - R[i][i]
     - x_i
     - new R[i][i] = g(x16) and the direction word b[15:0], while y16 is
       dropped
   * - rotation (i, j), j > i
     - R[i][j]
     - x_j
     - new R[i][j] = g(x16), and g(y16) as x_j for row i+1

R[i][i] starts at 0, and a vectoring step cannot make x smaller, so R[i][i]
stays non-negative. The 16 micro-rotations turn through about 100 degrees in
total, which covers all inputs without a quadrant step.

The 26 bits leave two guard bits above the stored 24. A pair of stored values
has a magnitude of at most sqrt(2) x 2^23, and the CORDIC growth of 1.647 takes
that to 2.33 x 2^23, below the 2^25 that 26 bits hold. Real data stays far
lower: a centered column of one block has a norm of about 2^21 at most (half
of its samples at 0 and half at 65,535, with three fraction bits), and the
entries of R and the x values stay within that norm. Saturation therefore
cannot be reached from the ports, and it is exercised by the rotation unit's
test in tests/unit/.

Scores
------

Eigenvector entries ``E[k][b]`` are signed Q1.15. Score k of a pixel is rounded
half up to an integer::

    s_k = (sum over b of c_b * E[k][b]  +  2^14) >>> 15

The sum needs 36 bits, and ``|s_k| <= 1,048,560``, so a score fits 22 bits.
For example, a pixel with c_0 = 5, E[k][0] = 0x4000 (0.5) and all other
products zero gives (81,920 + 16,384) >>> 15 = 3, and c_0 = -5 gives -2. A
half is rounded towards plus infinity.

Factor order
------------

The factor leaves in row-major order of the upper triangle. Entry (i, j) is
written into the drain buffer at::

    a(i, j) = 16*i - i*(i-1)/2 + (j - i)

so R[0][0] is at 0, R[2][5] at 34 and R[15][15] at 135.

Units and data flow
===================

Top
---

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Unit
     - Function
   * - ``pixel_input``
     - Registers the pixel stream at the west edge, checks the framing, writes
       each beat into the free 256x64 block buffer at its beat count, and sums
       the 16 bands. When a block is complete its sums become that buffer's
       means. Holds ``pix_tready`` low while no buffer is free.
   * - ``center_stream``
     - Reads a full buffer back with four reads per pixel and puts one
       centered sample on the sample bus every ``BAND_SPACING`` cycles.
   * - ``engine_sequencer``
     - Runs the slot counter (0 to ``PERIOD`` - 1), decides in slot 0 whether
       a pixel starts, keeps the score FIFO's credits and flags the window in
       which a committed eigenvector set is copied.
   * - ``projector``
     - Four multiply-accumulate lanes, one per eigenvector, on the current
       eigenvector set. At one unit per tile each lane has a single 17x8
       multiplier.
   * - ``score_fifo``
     - Holds the scores of up to two pixels until the score stream takes
       them.
   * - ``factor_drain``
     - Round-robin arbiter over the four tiles' drain ports and a 34-bit
       register {valid, buffer select, row, column, entry} in the channels at
       the middle of the array. Writes each entry into the block's 256x32
       drain buffer and streams a complete buffer out.
   * - ``register_port``
     - The request/acknowledge handshake on reg_clk, its crossing, and the
       registers, which are in the clk domain.
   * - ``latency_monitor``
     - Measures the level of the diagonal chain on lane 0 of the direction
       bus.
   * - ``direction_or``
     - ORs the four tiles' direction outputs, and asserts that at most one
       tile drives a nonzero lane in any cycle.
   * - ``sram_256x64``, ``sram_256x32``
     - Wrappers of RM_IHPSG13_1P_256x64_c2_bm_bist and
       RM_IHPSG13_1P_256x32_c2_bm_bist, with A_DLY tied to 1, the BIST inputs
       tied to 0 and A_BM all ones.
   * - ``clock_gate``, ``sync_2ff``, ``reset_sync``
     - Wrappers of the kit's clock gate (sg13g2_slgcp_1), the two-flop
       synchronizer used for all crossings, and the reset synchronizer.

The pixel interval follows from ``UNITS``, the number of rotation units per
tile. It is a parameter of ``sunflower_pca`` and of ``rotation_tile``, and
both take their default from the schedule package's ``BUILT_UNITS``, since
the tiles are hardened with their own default. The design is built with one
unit. Two units still elaborate and give the timing of the two-unit table.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - ``UNITS``
     - ``PERIOD`` (cycles a pixel)
     - ``BAND_SPACING`` (cycles a band)
     - Idle bus cycles a pixel
   * - 1
     - 34
     - 2
     - 2
   * - 2
     - 17
     - 1
     - 1

Blocks alternate between the two block buffers, and also between the two
drain buffers. A block buffer is written at one beat per cycle, so it fills in
256 cycles while the engine needs 64 x 34 = 2,176 cycles for a block. At full
load the input is therefore held off about seven eighths of the time.

Sample bus
~~~~~~~~~~

``center_stream`` reads the four 64-bit words of a pixel 4 x ``BAND_SPACING``
cycles apart, in slots 0, 8, 16 and 24 with one unit. The SRAM's read data
goes straight into a register beside the macro's pins, because it arrives
5.2 ns after the clock at the slow corner. Each word is in that register in
the cycle in which its first band is selected.

``smp_sync`` marks the cycle that carries band 0, which is slot 5 of the
sequencer. Counting that cycle as 0, band b is on the bus in cycles
``BAND_SPACING`` x b to ``BAND_SPACING`` x b + ``BAND_SPACING`` - 1. With one
unit, band b is held in cycles 2b and 2b+1, and cycles 32 and 33 are idle.
``smp_valid`` is high in all 32 band cycles of a started pixel, and low in the
idle cycles and in a bubble. ``smp_first``, ``smp_last`` and ``smp_parity`` go
with every sample. ``smp_sync`` is high every ``PERIOD`` cycles whether a
pixel has started or not, which keeps the tiles' slot counters aligned. For
example, a pixel started for one interval has band 0 on the bus in slots 5
and 6 of that interval, and band 15 in slots 1 and 2 of the next one.

Sequencer
~~~~~~~~~

``engine_sequencer`` starts a pixel in slot 0 only when three things hold: the
block is complete in its buffer, the score FIFO has room for all pixels in
flight, and, for the first pixel of a block, the drain buffer that the block
will use is free, which it is once its ``fac_tlast`` has been accepted. Otherwise the interval passes as a bubble with
``smp_valid`` low. Nothing inside the engine stalls, so back-pressure only
delays the next start. The block is "in the engine" from its first pixel's
start until its last scores are in the score FIFO and its last factor entry is
in its drain buffer.

The sequencer holds one credit for each place in the score FIFO. It takes one
for every pixel it starts and gets it back when the pixel's fourth score moves
to the stream's output register. When the stream takes every beat, a credit
comes back 45 cycles after its pixel's start decision (29 with two units). The
next decision comes one interval later, before that, and the one after comes
later than that, so two places keep the engine at one pixel per interval. The
FIFO has these two places of four scores each. A stream that falls further
behind holds off the next start.

The projector takes each entry of the current set as its band passes, from
slot 5 until slot 2 of the next interval (slot 3 with two units). A committed
set is therefore copied at the end of slot 4 or later of an interval that no
pixel straddles. The sequencer flags the window two cycles before the copy in
two cases:

- In slot 2 of an interval that starts the first pixel of a block. The copy
  then falls between the last band of the block ahead and band 0 of the new
  block.
- In every slot from 2 on of an interval in which no pixel starts and no
  block is open.

A commit on an idle engine is therefore taken within four cycles of the
access, before ``reg_ack`` can rise. A commit made while a block runs is taken
at the end of slot 4 of the interval after the block's last pixel, which is
2,139 cycles after the block's first score beat at full rate (1,067 with two
units). The current set thus changes only between the last sample of one
block and the first sample of the next.

Projector
~~~~~~~~~

The projector multiplies each sample (17 bits signed) by the entry of the
current set for its band (16 bits signed) as the sample passes. A full 17x16
product does not fit the clock period at the slow corner, so each lane forms
it from two 17x8 products, one with the entry's unsigned low byte and one with
its signed high byte, which is added eight places up. Both go into a 37-bit
accumulator that starts from 2^14, and its top 22 bits are the score rounded
half up.

With one unit each lane has a single multiplier, which it uses twice per band.
It takes the low byte in the band's first cycle and the high byte in the
second, and the accumulator adds one product a cycle. With two units a lane
has two multipliers and adds both products in the band's one cycle. The sums
are the same, so the scores are bit-exact in both cases. A pixel's four sums
are complete two cycles after its last bus cycle, and they reach the score
FIFO in the cycle after. Every pipeline register of the projector is behind a
clock gate opened by its stage's valid bit, so the operand and product
registers hold their values while the bus idles.

Tile
----

Tile k owns columns k, 7-k, 8+k and 15-k. Column j has j+1 entries, so each
tile holds (k+1) + (8-k) + (9+k) + (16-k) = 34 entries in flops. Column j's x
value stays in the tile that owns column j for its whole way down, from the
sample bus to row j, where it is vectored against R[j][j]. The only traffic
between tiles is the direction bits.

Every tile port is registered at the tile's edge, apart from the clock, the
reset, the scan ports and the ``tile_id`` strap.

.. list-table::
   :header-rows: 1
   :widths: 36 8 8 48

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock, and the core reset already synchronized (and held
       inactive in test) by the top
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - scan
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - the tile's four chains (``scan_out`` tied to 0 in the RTL)
   * - ``tile_id``
     - in
     - 2
     - static strap k, tied at the top
   * - ``smp_valid``
     - in
     - 1
     - this slot carries a sample of a started pixel
   * - ``smp_data``
     - in
     - 17
     - centered sample, signed
   * - ``smp_first``, ``smp_last``
     - in
     - 1
     - the pixel is the first or the last of its block (with each sample)
   * - ``smp_parity``
     - in
     - 1
     - toggles with each started pixel
   * - ``smp_sync``
     - in
     - 1
     - slot 0 marker, every 34 cycles in the cycle that carries band 0
   * - ``dir_in_valid``
     - in
     - 8
     - ORed direction bus, lane s valid
   * - ``dir_in_bits``
     - in
     - 16
     - lane s pair in bits 2s+1:2s (bit 2s is micro-rotation 2s)
   * - ``dir_in_row``, ``dir_in_parity``
     - in
     - 4, 1
     - row and pixel parity, with lane 0
   * - ``dir_out_valid``, ``dir_out_bits``, ``dir_out_row``,
       ``dir_out_parity``
     - out
     - 8, 16, 4, 1
     - this tile's direction output port register
   * - ``drn_valid``
     - out
     - 1
     - the drain FIFO's head is valid
   * - ``drn_data``
     - out
     - 32
     - {row[3:0], column[3:0], entry[23:0]}
   * - ``drn_ready``
     - in
     - 1
     - pop, from the top's arbiter

A tile contains:

- The factor bank, 34 entries of 24 bits. Entry R[i][j] of the tile's
  column c (0 to 3 for k, 7-k, 8+k, 15-k) is at index base[c] + i, with
  base = {0, k+1, 9, 18+k}.
- One rotation unit (``UNITS`` = 1). It can vector or rotate and starts one
  operation per cycle.
- Staging registers for x values and samples that wait for their next
  operation, one each for the columns k, 7-k and 8+k and two for column 15-k.
- The direction output port register (8 lanes of a valid bit and a pair, plus
  row and parity with lane 0), the input port register for the ORed bus with
  a one-cycle delayed copy, and one 16-bit direction word per row.
- A history of the pixel flags {valid, first, last, parity}, captured in
  slot 0 of each interval and kept for 7 intervals (pixel ages 0 to 6).
- The drain FIFO, 4 entries of 32 bits, behind the ``drn_valid`` and
  ``drn_data`` port register. It accepts the unit's last-pixel result in the
  cycle in which it is finished and pops one entry when ``drn_ready`` is
  high. Overflow is asserted against in the RTL.
- The slot counter, aligned by ``smp_sync``, which indexes the schedule.

The drain port register holds the FIFO's head, so up to five entries can be
waiting in a tile. A result written at the end of cycle t shows on
``drn_valid`` in cycle t+2 when the FIFO is empty. The tile registers
``drn_ready``, and the granted entry leaves the port register one cycle
later, so the arbiter must not grant the same tile in the cycle after a
grant. The top's arbiter grants each tile at most once every four cycles.

After a reset the slot counter takes its phase from the first ``smp_sync``,
and a pixel that starts in that interval is lost. The top meets this, since
it sends ``smp_sync`` in every interval and no pixel reaches the tiles before
a whole block has been written into a block buffer.

A vectoring unit sends the pair of each micro stage through the output port
register onto the direction bus. The register loads zero whenever its stage
holds no vectoring of a valid pixel, so an idle tile drives zeros into the OR.
The top ORs the four buses in the channel at the middle of the array and
returns the result to all four input port registers in the next cycle.

Tile schedule
=============

Rotation unit pipeline
----------------------

An operation started in cycle t passes through eleven registered stages.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Cycle
     - Stage
   * - t
     - operand stage: operand selection, R read from the bank (0 for a block's
       first pixel), x source selected
   * - t+1 to t+8
     - micro stage s = 0 to 7, micro-rotations 2s and 2s+1
   * - t+9, t+10
     - gain correction
   * - t+11
     - result in the unit's output register. The new R is written to the bank
       at the end of t+11 (well before the next pixel reads it at t+34), and
       the new x_j can feed an operand stage in t+11.

In vectoring, the pair of micro stage s is produced in cycle t+1+s and loaded
into the output port register at the end of that cycle. Lane s is therefore on
the bus in cycle t+2+s and in all input port registers in t+3+s.

Levels of the diagonal chain
----------------------------

Tile time 0 is the cycle in which band 0 of a pixel is in the tile's sample
input port register. Band j is there in cycles 2j and 2j + 1, since the top
holds each band on the sample bus for two cycles. Row i is vectored at V_i, in
the tile that owns column i. The rotation (i, i+1), in the tile that owns
column i+1, starts at V_{i+1} - 11, so that its result x_{i+1} reaches the
unit's output register exactly when row i+1's vectoring takes it. A level
V_{i+1} - V_i is 13 or 14 cycles.

.. list-table::
   :header-rows: 1
   :widths: 18 58 24

   * - Cycle
     - Step
     - Where
   * - V_i
     - operand stage of row i's vectoring
     - tile owning column i
   * - V_i + 1
     - micro stage 0 (pair 0) into the output port register
     - same tile
   * - V_i + 2
     - OR across the top into the tiles' input port registers
     - top
   * - V_i + 2 or V_i + 3
     - operand stage of the rotation (i, i+1), on a level of 13 or 14
     - tile owning column i+1
   * - then 8 cycles
     - the rotation's micro stages, pair s taken live from the input port
       register (level 13) or from it a cycle after it arrived (level 14)
     - same tile
   * - then 2 cycles
     - gain correction
     - same tile
   * - V_{i+1}
     - operand stage of row i+1's vectoring
     - same tile

With one unit, every tile starts exactly one operation in each of the 34
slots, and a level of 13 everywhere puts two fixed operations of some tile
into one slot (in tile 0, the rotation (7, 8) and the vectoring of row 15 are
102 cycles apart). The generator therefore chooses each level's length by a
constraint model that keeps as many levels at 13 as a valid table allows, and
then the fewest cycles of waiting. The result is 13 cycles for levels 0 and
14 and 14 cycles for levels 1 to 13. The longest level is 14, the bound of
the customer's requirements, section Fixed latency, and every level runs
through both tiles' port registers as that section describes.

Constraints
-----------

Each tile follows a fixed table that repeats every 34 cycles. For each
operation it gives the mode, the entry, the pixel age a = floor(R/34) and the
slot R mod 34, where R is the operation's start time in tile time. A table is
valid when it meets all of the following.

1. V_0 = 0 and every level V_{i+1} - V_i is at most 14. The 16 values of
   V_i mod 34 are all different, so the array starts one vectoring per slot
   at most and no lane of the direction bus ever has two drivers.
2. The rotation (i, i+1) starts at R = V_{i+1} - 11, and at least 2 cycles
   after V_i.
3. The other rotations (i, j) start at V_i + 2 <= R_ij <= V_i + 36.
4. R_ij >= R_{i-1,j} + 11, because x_j comes from the row above.
5. R_0j >= 2j, because sample j arrives in cycle 2j.
6. A tile starts at most ``UNITS`` operations in each slot. With 34
   operations and one unit this means the unit is busy in all 34 slots.
7. Only the vectoring (0, 0) starts at time 0, the cycle in which the pixel's
   flags are captured into the history.
8. A value waits in a staging register of its column for at most one
   interval, and no register is overwritten while its value waits. The
   registers are counted by column position, since all tiles are one design.
9. With the arbiter serving each tile every fourth cycle, no drain FIFO holds
   more than its 4 entries.

The bounds V_i + 2 and V_i + 36 come from the way a rotation gets its
direction pairs. A rotation that starts at V_i + 2 takes each pair live from
the input port register as it arrives. A later rotation picks pair s up one
cycle before its micro stage s: from the input port register when it starts at
V_i + 3, from a one-cycle delayed copy of that register at V_i + 4, and from
the row's word in the direction store from V_i + 5 on. The store is written
from the delayed copy and keeps one 16-bit word for each row that a rotation
of some tile reads from it, which is rows 0 to 13 (the package's STORE_READ,
which the generator's check recomputes). Row 14's rotation starts by V_14 + 4
and row 15 has no rotation. The next pixel's row i overwrites the word 34
cycles later, and rule 3 keeps the starts within V_i + 36 to stay clear of
that.

The largest pixel age in the table is 6 (row 15 is vectored at 208 = 6 x 34 +
4), which sets the depth of the flag history.

Other unit counts
-----------------

``UNITS`` may be 1 or 2, for a pixel interval of 34 or 17 cycles, and the
projector and the sample bus are matched to it (one band every two cycles,
or every cycle). The package holds a table for each, and the generator checks
both by the same rules. The two-unit table keeps every level at 13. Only one
unit is built. Three units (12 cycles) have no table: 16 vectorings would start
in 12 slots, so the direction bus would need a second channel with separate
lanes, and the tile refuses to elaborate with that value.

The table follows. It is generated by scripts/tile_schedule.py, which checks
all rules above and fails on a table that breaks one, and which also writes
the SystemVerilog package that the tile reads, indexed by ``UNITS``,
``tile_id`` and slot. The constraint model needs the Python package
``ortools`` when the table is generated again. The check reads the package
alone and needs nothing beyond Python. At run time, assertions in the RTL
check that the direction bus has one driver per lane and that no drain FIFO
overflows, and the testbench checks that LEVEL_LATENCY reads 14.

.. include:: schedule_table.rst

Sizing
======

The tile's size is set by its rotation units. The estimates below count 832
add-subtract bit slices per unit (eight stages of two micro-rotations on 26
bits) with prefix carries, since the kit has no full-adder cell and ripple
carries miss the clock, and a gain multiplier of seven signed digits. The
measured column is the synthesis of the built design (one unit a tile, run
``one_unit``), counted by module in a synthesis that keeps the hierarchy.

.. list-table::
   :header-rows: 1
   :widths: 55 20 25

   * - Unit
     - Estimate (cells)
     - Measured (cells)
   * - rotation unit with gain correction
     - 7,500
     - 9,084
   * - factor bank (816 flops, write enables)
     - 2,500
     - 1,055
   * - operand selection, direction ports and store, drain FIFO, staging,
       schedule
     - 2,500
     - 3,995
   * - **tile at one unit**
     - **12,500**
     - **13,998** (flat)
   * - eigenvector registers, pending and current (2,048 flops), register
       port
     - 4,500
     - 6,027
   * - projector (four lanes, one 17x8 multiplier each)
     - 4,400
     - 4,968
   * - pixel input, means, centering, SRAM wrappers
     - 3,500
     - 2,807
   * - score FIFO, factor drain, sequencer, latency monitor, glue
     - 3,000
     - 1,516
   * - **top**
     - **15,400**
     - **15,361**

The whole design is then 4 x 13,998 + 15,361 = 71,353 synthesized cells,
against the 80,000 of the customer's requirements, and both levels are below
the 16,000 cells that the requirements estimate for each. Synthesized on the
tiles' views of each corner's wires, the top's netlist has 15,326 cells (run
``area_recovery``), and the design 71,318.

Layout adds cells. In run ``release_1_7`` the routed design places 16,250
cells a tile and 19,631 in the top, 84,631 in all, which is 5.8% over the
requirements' estimate of about 80,000 placed cells. Of these, 1,326 are
spare cells (section Spare cells). Fill cells are not counted. The table
sorts the placed cells by what put them there (``make count-placed``). A
cell counts as synthesized logic only where the level's netlist names it,
and a cell of no known cause stops the count.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Placed cells (run ``release_1_7``)
     - Tile
     - Top
   * - synthesized logic, after placement removed synthesis's buffers
     - 13,587
     - 12,395
   * - timing, slew and fanout repair buffers
     - 1,125
     - 3,712
   * - scan enable tree buffers
     - 349
     - 620
   * - reset tree buffers
     - 21
     - 334
   * - tie cells
     - 280
     - 499
   * - hold buffers
     - 12
     - 600
   * - clock tree buffers
     - 469
     - 795
   * - port buffers
     - 121
     - 239
   * - antenna diodes
     - 62
     - 6
   * - scan lockup latch
     - 0
     - 1
   * - spare cells, with their ties
     - 224
     - 430
   * - **total**
     - **16,250**
     - **19,631**

Both levels give every tied pin a tie cell of its own before placement (the
reset pins of flops without a reset, the SRAMs' tied test and mask pins and
the tiles' strap pins), so that each can stand beside its pin. After global
placement the pins of one constant share a tie cell, up to eight pins whose
cells lie within 30 um (60 um in the tile) of the first, so that no tie net
runs far and repair never buffers a constant. A tile's 2,185 tied reset pins
share 280 tie cells.

Scan enable and the resets that reach more than 64 flops are built as
planned trees, not by repair. After global placement their loads are split
into the fewest groups of at most eight pins by halving along the wider side,
a buffer stands at the middle of each group, and the buffers are grouped in
turn until the root drives eight or fewer. Each tree has exactly the least
number of buffers that the kit's fanout limit of 8 needs for its pins: 620
for the top's scan enable at 4,325 pins (spare cells included), 334 for the
core reset at 2,332 pins, 349 for a tile's scan enable at 2,437 pins and 21
for its reset at 144. Their nets stay out of repair, which may still size
the buffers: they are placed as sg13g2_buf_2 at the leaves, sg13g2_buf_4 at
the next level and sg13g2_buf_8 above, and most leaves end as sg13g2_buf_1.
The scan enable tree is planned again after the spare clusters are placed,
so that the spares' enables join it.

Repair buffers are traced by tree and by the stage that made them with
``make trace-repair``. In the top they serve paths that need them: 699 the
register port's decode and its field registers' data into the 64 pending
entries, 741 the projector's band select and multiplier operands and 221
its accumulators, 388 the pixel input's write data to the SRAM wrappers,
and 498 stand behind gates that repair itself restructured. 2,581 of the
3,712 come from placement, 826 from the clock tree stage and 305 from the
repair on the global routes, most of those on the projector's multiplier. In the tile 600 serve unnamed logic, and 897 of
the 1,125 come from placement.

Of the top's 532 hold buffers, 192 delay the pixel data inputs, 152 the
pixel input's write and beat data and 74 the factor drain's write data into
the SRAMs, whose hold time is 1.05 ns at the slow corner. The pixel inputs
need theirs because their buffers stand at the pins, right beside the
registers that take them, so the ports' paths are shorter than their hold
needs. The tile has 12.

``UNITS`` is set from trial synthesis. The rule is to take, among the
admissible values, the one whose tile count comes nearest 16,000 cells, and
the bench figures follow it.

Trial synthesis
---------------

Run ``trial-synthesis`` (slow corner, wire estimate from the technology LEF,
every RTL register kept) synthesized the tile at two units and one rotation
unit alone, and run ``one_unit`` the tile at one unit.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Design
     - Cells
     - Flops
     - Clock gates
     - Area (um2)
   * - rotation tile, ``UNITS`` = 2 (RTL frozen at 1e91366)
     - 26,121
     -
     -
     - 386,197
   * - rotation unit alone
     - 7,569
     - 791
     - 11
     - 107,680
   * - rotation tile, ``UNITS`` = 1
     - 13,998
     - 2,329
     - 72
     - 230,066
   * - top at one unit, tiles as black boxes
     - 15,361
     -
     -
     -

One unit is nearest 16,000 cells a tile, so the design is built with one
unit and takes one pixel every 34 cycles, which the customer's requirements
accept after trial synthesis (item Size, estimated). At two units the design comes
to about 122,000 cells in all, 50% over the requirements' estimate, and
three units would be further from 16,000 still. The specification's limit
for ``bench_pixel_interval_cycles`` is 34, and the projector and the sample
bus are matched to it.

Clocks, resets and test
=======================

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 22 18 46

   * - Clock
     - Period
     - Mode
     - Drives
   * - ``clk``
     - 7.518 ns (133 MHz)
     - func
     - the engine, the tiles and the registers
   * - ``reg_clk``
     - 20 ns (50 MHz)
     - func
     - the register port's side of the handshake: its address, direction
       and data registers, the request phase, ``reg_ack`` and the served
       phase's synchronizer
   * - both
     - 40 ns (25 MHz)
     - shift
     - the scan chains, with both clock ports driven by the tester

``clk`` and ``reg_clk`` are asynchronous. ``clk`` enters on the south edge in
the channel between tiles 0 and 1, runs north to the middle of the array where
the four tiles' clock pins meet, and continues from there to the top's logic.

The top's tree builder is given a skew limit of 0, so that it skews no
register on purpose, and the tiles' clock pins are driven earlier by the
latency that their views give. With the port registers at the die's edges,
a limit of 0.2 ns lets it skew the top's registers for setup, which makes the
tree three levels deeper, moves the mean arrival 0.3 ns later and costs
about 500 more hold buffers (run ``release_1_4``). The tile's tree builder
has a limit of 0.15 ns, since without one it trades skew for setup slack,
which costs hold buffers at the fast corner. The port budgets count from the
mean clock arrival, which the constraints take at
each corner as the mean over the block's registers. The registers on the
free-running tree that take ``sco_tready`` or ``fac_tready`` (the score
FIFO's output and count registers, the factor drain's stream and buffer
state) are hung on the tree net of the same phase whose arrival at the slow
corner lies closest to that mean, where the ready inputs' window of 0 to
4.1 ns starts. Left at their leaves, up to 0.8 ns after the mean in the tree
stage's estimate, they need delay cells at the fast corner, and hold repair
puts one on the port's own buffer, which the long paths of the same input
then pay for at the slow corner (run ``area_recovery``).

The flat timing check measures the routed tree. At the slow corner the
clock reaches the top's registers between 1.870 and 2.153 ns (mean 2.098 ns),
its port registers between 1.948 and 2.132 ns (mean 2.083 ns), and each
tile's registers between 2.001 and 2.155 ns (means 2.075 to 2.077 ns), so
the tree is balanced across the hierarchy to 23 ps of mean and spreads
0.285 ns in all, gated branches and spare clusters included. At the fast
corner the means are 0.847, 0.849 and 0.836 to 0.838 ns (run
``release_1_2``).

The memories' clock pins stay at the leaves of the tree. An earlier clock at
the memories saves delay cells on their write data and gives their read
paths time, but their read data then reaches registers on gated branches too
early, and the hold buffers that this costs outweigh the saving, with less
setup slack as well (run ``area_recovery``).

Resets
------

``rst_n`` (core) and ``reg_rst_n`` (register port) are active low. Each is
asserted asynchronously and released through a two-flop ``reset_sync`` on
its own clock, so a domain leaves reset at the second rising edge of its
clock after the reset input rises. When ``test_mode`` is 1 the synchronized
resets are held inactive.

A core reset empties the engine and the tiles, frees all buffers, restarts
the beat count, clears both eigenvector sets, BLOCKS, LEVEL_LATENCY,
DROPPED, the framing error and the commit, and sets STATUS.reset_seen. It
clears the access in progress on clk, but not the handshake: the request
phase's synchronizer and the served phase sit on the register-port reset.
An access that the clk side had not carried out when the reset began shows
as a request phase that differs from the served phase, and it is carried
out once the reset ends. One that had been carried out flipped the served
phase, and it is not carried out again, while its acknowledge goes on to
``reg_ack``. ``reg_rdata``'s register is in the clk domain and has no reset.

A register-port reset clears the handshake on both clocks: on reg_clk the
request phase, the open flag and ``reg_ack``, and on clk the served phase
and the output stage of the request synchronizer, which take the
synchronized register-port reset from reg_clk. Their release needs no
synchronizer on clk. When the reset ends they are 0, and so are their
inputs, because the request phase stays 0 until the port takes a request
at a later reg_clk edge, so a release close to a clk edge leaves them at 0.
The acknowledge synchronizer and the first stage of the request
synchronizer have no reset. The reset holds their inputs at 0 for at least
three reg_clk edges (one cycle low and the two edges of the release), which
clears them.

An access that clk has taken but not carried out sees both phases equal and
is dropped, so no access is carried out after the port has forgotten it.
The arm flag that makes the port wait for ``reg_req`` low has no reset, so
it goes on watching ``reg_req`` through the reset, and a take needs the port
out of reset. The flag is set only at an edge that sees ``reg_req`` low
while no access is open. An access stays open from its take until the edge
that raises its ``reg_ack``, which is the first edge that sees ``reg_req``
high once the served phase is back, however many edges before it see
``reg_req`` low. A raise that comes before the acknowledge is therefore
never taken, and it gets the open access's acknowledge. For example, with a
take at edge 1, ``reg_req`` dropped after edge 4 and raised after edge 5,
the served phase is back at edge 5 and ``reg_ack`` rises at edge 6.

A request raised just before the reset began and one raised in the reset
can look the same at every reg_clk edge, when the rise and the reset's fall
come between the same two edges. We tell them apart with a second flag,
raised_in_reset, which is set at each edge that sees ``reg_req`` low and is
cleared at once, through its asynchronous clear, while ``reg_req`` is high
and the port is out of reset. At an edge in reset that sees ``reg_req``
high, a request raised in the reset after ``reg_req`` was low finds the flag
set and keeps its arm, so it is taken at the first reg_clk edge after the
reset ends. One raised before the reset began finds it clear and loses its
arm, so it waits for ``reg_req`` to fall. When the rise and the reset's fall
come together, the clear is cut short and the flag may settle either way,
and either outcome is allowed. The clear comes from ``reg_req``, timed on
reg_clk, and from the synchronized reset, and its recovery and removal are
timed against reg_clk. In test mode it is held off, as the resets are. The
registers and the engine are not touched.

What each reset alone shows at the ports is given in the interface
description, section Resets.

Crossings
---------

.. list-table::
   :header-rows: 1
   :widths: 34 20 46

   * - Signal
     - Direction
     - Scheme
   * - request phase
     - reg_clk to clk
     - ``sync_2ff_clear``, whose output stage clears with the
       register-port reset
   * - the port's address, direction and data registers
     - reg_clk to clk
     - loaded at the edge that takes the request and flips the request
       phase, held until the served phase returns, and used on clk only at
       the edge that carries the access out
   * - served phase
     - clk to reg_clk
     - ``sync_2ff``, without reset
   * - read data register to ``reg_rdata``
     - clk to reg_clk
     - loaded at the edge that carries an access out and flips the served
       phase, held until the next access is carried out
   * - synchronized register-port reset
     - reg_clk to clk
     - clears the served phase and the request synchronizer's output
       stage, and is released while both and their inputs are 0
   * - ``rst_n``
     - into clk
     - ``reset_sync``
   * - ``reg_rst_n``
     - into reg_clk
     - ``reset_sync``

``reg_req``, ``reg_we``, ``reg_addr`` and ``reg_wdata`` are taken only by
reg_clk registers, with the port's input delay. No crossing has a hold
check, and each has a maximum delay. Paths from reg_clk into clk are bounded
at 15 ns from the reg_clk edge, which is just under two clk periods. The
first stage of the request synchronizer takes the new phase at the first
clk edge after the take, its output changes at the next, and clk uses the
port's registers only at the edge that carries the access out, two edges
later, so the bound leaves a period to spare. Paths from clk into reg_clk
are bounded at one reg_clk period (20 ns), because ``reg_ack`` rises at the
third reg_clk edge after the served phase flips, the read data with it. The
resets are bounded at one period of their own clock.

For example, with a take at a reg_clk edge 2 ns before clk edge 0, the
synchronizer's first stage takes the new phase at edge 0, its output
changes at edge 1, and the access is carried out at edge 3. With reg_clk at
20 ns, ``reg_ack`` rises at the fourth reg_clk edge after the take, 80 ns
later.

Scan
----

The flow swaps the flops for mux-D scan flops of the kit (the
sg13g2_sdfrbp_1 family) after the floorplan, and stitches the chains by
location after a first global placement. The RTL carries the scan ports, with
the top's ``scan_out`` bits tied to 0 and the tiles' wired through. Clock
gates take ``scan_en`` on their SCE pin.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Chains (``scan_in``, ``scan_out`` bits)
     - Flops
   * - 0 to 3
     - the top. Chain 3 ends with the few reg_clk flops, behind a
       lockup latch (sg13g2_dllrq_1, RESET_B tied high).
   * - 4k+4 to 4k+7
     - tile k, on the tile's ``scan_in[3:0]`` and ``scan_out[3:0]``

The tester sees twenty chains of similar length, about 800 flops each
(estimate). No chain ends on a synchronizer's first stage.

Scan enable is timed as data in the shift mode at both levels, from the
40 ns test clock, so that sign-off checks the changes from shift to capture
and back through the whole enable tree, the clock gates' test enables
included. The tester changes ``scan_en`` no earlier than 5 ns and no later
than 20 ns after the clk port's rising edge. The shift mode's budget gives
it 0 to 20 ns from the mean clock arrival, which lies about 2.0 ns after
the port's edge at the slow corner, so the hold check covers every change
from the mean arrival on, and the setup check leaves the tree 20 ns. The
layout reads the functional constraints, where ``scan_en`` is free,
and keeps its launch at half the core period with three core periods to
arrive, which leaves the tree 18.8 ns, a little less than the shift mode. A
launch 20 ns late with five periods would leave the tree as long, but makes
the tree builder keep the tile's clock tree to buffer families, at 0.58 mW
more clock power. Synthesis builds no scan enable tree and keeps half the
core period for it, since the exception in synthesis changes the tile's
netlist and spreads its clock tree (run ``release_1_4``). The scan shift
simulation drives ``scan_en`` inside the window and fails on any change
outside it.
``test_mode`` stays held at 1 in shift and at 0 in functional mode.

Clock gating
============

Each tile's whole tree sits behind a root clock gate at the tile's clock pin.
Its enable is a register that ORs all valid bits in the tile (pipeline
stages, flag history, staging, FIFO not empty, output port registers) with the
valid inputs at the tile's pins. The slot counter, the valid bits, the
activity logic and the input port registers stay on a free-running branch.
The input port registers must capture a sample in the cycle it arrives, while
a gate opened by that sample would open one cycle too late.

Below the root gate, each data register group (operand stage, each micro
stage, the gain stages, bank entries, direction words, staging registers, FIFO
entries, output port data) is behind a ``clock_gate`` of its group. An enable
worked out from the current stage's valid bits would arrive late against the
gate's setup, so we take each enable from a register that the stage ahead
loads one cycle earlier. No valid bit sits behind a gate that cannot clear it.

In the rotation unit, stage n of an operation started in cycle t loads at the
end of cycle t + n (section Rotation unit pipeline), and only for an
operation of a valid pixel. The one exception is tile 0's vectoring of row 0,
which starts in the first cycle of an interval, while its pixel's valid flag
is still on the sample bus: tile 0 opens its operand stage in that cycle of
every interval, and the operand stage passes the operation on only if the
sample input register holds a valid sample. The tile testbench checks every
stage clock of the unit against this rule in every cycle.

Idle adders and multipliers are kept quiet by holding their operand registers,
not by gating further down.

The top gates its registers in the same way: the pending eigenvector set by
entry on a write, the current set on a commit, and each mean set, sum group,
FIFO entry and drain register by a separate enable.

About 150 of the tile's roughly 3,300 flops are on the free-running branch,
so about 95% are behind gates (estimate). The target is 90% over the whole
design.

Floorplan
=========

The tiles form a 2x2 array in the south-east corner of the core with 40 um
channels between them. They are mirrored so that all tiles' pins lie on its two inner edges
next to the inner corner, where the direction OR, the sample bus fan-out, the
clock, the drain arbiter and the scan and reset lines all meet.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Instance
     - Position, orientation
     - Pins face
   * - ``u_tile0``
     - south-west, R0
     - north and east
   * - ``u_tile1``
     - south-east, MY
     - north and west
   * - ``u_tile2``
     - north-west, MX
     - south and east
   * - ``u_tile3``
     - north-east, R180
     - south and west

In the tile's outline (R0) the signal pins are on the north and east edges,
within the quarter of each edge nearest the north-east corner. The tile
routes on Metal1 to Metal4, and its supply pins are its Metal5 straps.

The process monitor's keep-out is a square of side W/5, centered on the north
edge of the die, and blocks all layers. Rows stop a site (0.48 um) short of
it, because a cell's n-well reaches 0.24 um past its outline, and the
floorplan check holds every cell and row 0.24 um clear of it. A row whose top
comes within 1 um of the keep-out's bottom is cut in the same way, since the
grid cannot reach its upper rail there (in run ``release_1_5`` the
keep-out's bottom lies 0.42 um above a row's top).

West of the array the column holds the input side. The two 256x64 block
buffers stand (turned R90, 118.78 um wide and 784.48 um tall) one above the
other against the west edge of the core, the lower one at its south edge and
the upper one at its north edge, with their pins, which lie along one edge of
the memory, facing east. The pixel pins enter the west edge in the gap
between them. The pixel logic, the centering logic and the buffers' wrappers
take a strip along the buffers' pins over the whole height of the core, and
the gap between the buffers behind the pixel pins. The projector, the
register port with its eigenvector registers and the latency monitor take the
rest of the column up to the array, and the band north of the array west of
the keep-out. East of the keep-out the two 256x32 drain buffers lie flat,
stacked at the north edge of the core with their pins facing south; the
factor drain's write side stands in the corridor under them and in the strip
between them, and the score FIFO east of them, next to the stream pins.
The drain buffers stand 20 um further east than a halo from the keep-out,
and the channel between them and the keep-out holds no cells, because every
wire from the corridor to the strip and the north-east passes through it. At
a halo's width its mouth runs over by two to five tracks at global route
(run ``release_1_4``). A corridor at least 40 um tall runs below the
keep-out and carries the score path east and the drain path from the channel
between the northern tiles to the drain buffers. The sample bus leaves from
registers in the channel west of the tiles, level with the channel between
them.

The crossing of the channels holds no cells, since the pins of all four tiles
lie along the edges that meet there and their wires need its tracks. The
drain arbiter stands in the channel between the northern tiles next to it.
The blockage over the crossing reaches 14.4 um into that channel, and the
arbiter's cells keep a free site on each side, because packed at the
channel's mouth they overflow its upright tracks (run ``release_1_5``).

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Die edge
     - Pins
   * - west
     - ``pix_*`` (67), in the gap between the two block buffers
   * - east
     - ``sco_*``, ``fac_*``
   * - south
     - ``reg_*``, ``clk``, ``rst_n``, ``reg_clk``, ``reg_rst_n``,
       ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
   * - north
     - none (keep-out)

The register port and the top's own four chains enter the south edge under
the west column, east of the lower block buffer; the clocks, the resets and
the tiles' chains in the mouth of the channel between the southern tiles.

.. list-table::
   :header-rows: 1
   :widths: 26 26 48

   * - Memory
     - Orientation
     - Place
   * - ``u_block_buffer0``, ``u_block_buffer1`` (256x64)
     - R90, pins east
     - west edge of the core, upper and lower
   * - ``u_drain_buffer0``, ``u_drain_buffer1`` (256x32)
     - R0, pins south
     - north edge of the core east of the keep-out, upper and lower

Die size
--------

The tile is square at 58% starting utilization, so its core side follows from
the cell area A of the netlist that placement starts from: the synthesized
cells with every flop at its scan twin's area, less the buffers of
synthesis, which placement removes first::

    T = sqrt(A / 0.58) + 2 x 11.34

rounded up to a multiple of 3.36 um, which both track pitches divide, so
that mirrored copies keep their pins on tracks; the tile's rows leave a part
row unused. The channels are snapped down to the site and track grids, to
39.84 um between the columns of tiles and 39.90 um between the rows. The
channel between the northern tiles must pass east of the keep-out, whose east edge lies at 0.6 W; the array sits
in the south-east corner of the core, so that channel lies at x = W - m - T -
40 and::

    W >= (m + T + 40) / 0.4 = 1,914.4 um          (design review R5)

The height holds both margins, two tiles with their channel, the corridor c
and the keep-out::

    H = 2m + 2T + 40 + c + W/5

rounded up to whole rows. The top margin stays in H, although the keep-out
covers it in the middle, because east of the keep-out the two drain buffers,
the strip between them (two halos and 40 um) and the lower one's halo need
2 x 118.78 + 120 + 40 = 397.6 um above the array, and H - m - (m + 2T + 40)
leaves 440.1 um. West of the array the column is W - 2m - (2T + 40) wide,
489.92 um, and a standing block buffer with its halo takes 118.78 + 40 um of
it.
Between the two levels of the standing buffers, which must leave at least a
halo between them, the core is H - 2m tall, and 2 x 784.48 + 40 = 1,609 um
fits from the least width up. W is therefore set not by a memory but by the
fill of the west column and the congestion at the crossing of the channels,
which three outlines measured (section Placement of the array).

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Quantity
     - Value
     - Source
   * - tile cell area A (one unit)
     - 261,145 um2
     - the synthesized cells (230,124 um2) with 2,329 flops at their scan
       twins' area and without 327 buffers, as the floorplan counts it
   * - tile side T
     - 695.52 um
     - the core side sqrt(A / 0.58) = 671.0 um plus two row margins of
       11.34 um, rounded up to a multiple of 3.36 um so that mirrored copies
       keep their pins on tracks (57.47% of the rows at the start of
       placement, as the floorplan check measures it on the stitched netlist)
   * - core margin m, halo h
     - 30.24, 40 um
     - chosen
   * - die width W
     - 1,982.40 um
     - at least 1,914.4 um; 2m + 489.92 + 2T + 40, the west column chosen
       among three outlines
   * - die height H
     - 1,931.58 um
     - 2m + 2T + 40 + c + W/5 with c = 40 um, the core height rounded up
       to whole rows of 3.78 um. The keep-out reaches the die edge, so the
       top margin lies under it

The die is 3,829,164 um2, below the target of 4,000,000 um2, which leaves
room for tiles at 58% starting utilization with their scan flops. In
run ``release_1_7`` the macros take 2,220,330 um2 and the top's standard
cells 427,411 um2 in the final layout.
The floorplan check in CI holds the placed design to these rules (keep-out
size and place, halos, channel widths, corridor height, memory orientations
and pin sides).

Placement of the array
----------------------

The array stands in the south-east corner, since the data flow runs from the
pixel pins in the west to the stream pins in the east. On one outline it
gives 0 overflowed gcell edges and 2,023,747 um of wire, against 29 and
2,129,018 um with the array centred (run ``one_unit``).

Three outlines were taken to global route on the same
netlist, with the tiles' views on each corner's wires (run
``area_recovery``). Fill is that of the input strip and of the west column
at placement; the slack is the worst setup slack at global route over all
modes, with ideal clocks.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure at global route
     - W = 1,852.80 um
     - W = 1,900.80 um (chosen)
     - W = 1,948.80 um
   * - die
     - 1,852.80 x 1,821.96 um, 3,375,728 um2
     - 1,900.80 x 1,833.30 um, 3,484,737 um2
     - 1,948.80 x 1,840.86 um, 3,587,468 um2
   * - fill, input strip and column
     - 58%, 59%
     - 51%, 51%
     - 46%, 46%
   * - wire length
     - 2,284,718 um
     - 2,228,335 um
     - 2,137,905 um
   * - gcell edges over capacity
     - 5, north channel at the crossing and at its top
     - 0
     - 14, north channel at the crossing
   * - worst setup slack
     - -0.173 ns
     - -0.078 ns
     - -0.097 ns

All three overflows lie where the channel between the northern tiles leaves
the crossing, and they are within the 15% of tracks that global routing
keeps back, not beyond the layers' real capacity. The overflow does not
shrink with the die: at that place it follows the placement of the drain
arbiter and of the repair buffers, which moves from run to run, so it is
marginal on every outline. The narrowest outline is the smallest but also
the slowest and fullest; the chosen one is the smallest that ended global
route without overflow. The congestion maps of the three show the same
picture elsewhere: the busiest places are the crossing, the strip along the
block buffers' pins and the column next to it.

Two placement rules keep the crossing clear. The factor drain's write side
is held beside the drain buffers, because left free the placer puts its
write data registers below the crossing, half way between the tiles' drain
ports and nothing, so that every write data wire crosses the crossing twice.
The crossing itself is closed to cells. Holding the channels near the
crossing to 30% of cells, or starting the drain arbiter's region a quarter
tile north of the crossing, makes the overflow worse, because the logic that
serves the tiles' pins then stands further from them (run
``area_recovery``).

Timing-driven global placement keeps only the buffers of its passes below
20% overflow. The trees of its early passes are built while the cells are
still heaped, and they crowd the channels at the crossing (run
``spare_cells``).

Scan, the clock tree and timing repair are expected to add 25 to 30% to the
synthesized area, so a tile's final utilization will be well above the
starting 58%.

Port buffers and reset synchronizers
------------------------------------

Every port that switches has a buffer of its own, which stands at the free
site nearest its pin, fixed there before global placement, so the port's net
is a stub and the logic behind it comes to the edge. After global placement
repair may size a buffer up, and legalization may then move it to the next
free site. The floorplan check holds every buffer within 50 um of its pin,
and names four of the top's ports that it lets stand further, with their
reasons: ``pix_tvalid``, ``pix_tready`` and ``pix_tlast``, whose rows
between the block buffers' pins are taken by the pixel input's registers,
and ``scan_in[6]`` in the crowded mouth of the channel between the southern
tiles. In run ``release_1_7`` the three pixel handshake buffers stand 64.2
to 74.8 um from their pins, every other placed buffer of the top within
44.2 um (``scan_out[6]`` the farthest), and a tile's within 24.6 um. The check reads the placed layout, and the clock tree's and
repair's legalization can move some buffers on.

The rst_n port has half the core period from the mean clock arrival, and
its budget is a maximum delay that ignores the clock's latency, so the mean
arrival, which lies late with the port registers at the die's edges, comes
off it. The flops of the core reset's synchronizer therefore stand beside
rst_n's buffer, and their output has a whole core period to spread.

Spare cells
===========

Both levels carry spare cells from their first base, so that a change of
function can be made later in metal alone. They stand in clusters, each with
its own clock gate for its flops, and a metal change takes cells from the
nearest cluster that holds what it needs. The integration notes, section
Metal-only changes, tell how such a change is made. The figures below are
from run ``spare_cells`` unless they name another run.

Sizing
------

Each level is sized for the change that it is expected to take next. At the
top this is a read-only 16-bit counter register on the register port: 16
flops, 16 XOR or XNOR cells for the increment, a carry of about 15 NAND and
inverter pairs, 16 AND-OR cells for its share of the read multiplexer and a
few gates of address decode, about 16 flops and 65 gates in all. Two register
clusters at the register port's read path hold 16 flops and 92 gates. In a
tile the change may be up to 8 flops and 30 gates anywhere, so every cell of
the tile must lie within reach of one complete general cluster.

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 50

   * - Cell
     - General
     - Register
     - Why
   * - sg13g2_sdfrbpq_1
     - 8
     - 8
     - the design's scan flop with reset, so a taken flop keeps its reset
       and its chain
   * - sg13g2_nand2_1, sg13g2_nor2_1
     - 6, 6
     - 8, 6
     - any function, and the most frequent two-input gates of both netlists
   * - sg13g2_inv_1
     - 6
     - 6
     - inversions and carries
   * - sg13g2_mux2_1
     - 4
     - 4
     - load or hold of a register bit
   * - sg13g2_xor2_1, sg13g2_xnor2_1
     - 2, 2
     - 6, 4
     - increments and compares (the tile's netlist has 1,023 XNOR and 619
       XOR cells)
   * - sg13g2_a22oi_1, sg13g2_o21ai_1
     - 2, 2
     - 8, 2
     - the read multiplexer's AND-OR form, the most frequent complex gate of
       the top, and the tile's most frequent OR-AND
   * - sg13g2_buf_2
     - 2
     - 2
     - a new net with several loads or a long route
   * - sg13g2_antennanp
     - 2
     - 2
     - antenna repair of rerouted nets without a new cell
   * - sg13g2_slgcp_1, hold flop
     - 1, 1
     - 1, 1
     - the cluster's clock gate and the flop that holds its enable low
   * - tie cells
     - 12
     - 17
     - every tied input, shared within the cluster

A general cluster has 56 cells and a register cluster 75. The tile has four
general clusters, 224 cells or 1.4% of its 16,490 placed cells, since four
already bring every cell within 320 um. The top has two register and five
general clusters, 430 cells or 2.0% of its 21,444. The spares take 4,035 um2
of a tile's 285,548 um2 of cells (71.2% of its rows) and 7,468 um2 of the
top's 427,805 um2 (39.1% of all its rows, the channels and halos included).
Release 1.8's change of the register port took a NAND2 and an inverter of
the register cluster c0 (design review, R46), so 428 of the top's spare
cells are free, with all 16 flops of the register clusters.

Places
------

A cluster is set out at half density around its centre after placement, in
a stage of its own, and the legalizer moves the design's cells out of its way
(22 um at most in the tile, 78 um at most in the top). The stage fails if a
cell of the design lies beyond the level's reach from every cluster's centre,
or if a spare cell stands in a channel between the tiles, where the global
route is most crowded.

.. list-table::
   :header-rows: 1
   :widths: 16 16 22 46

   * - Level
     - Cluster
     - Centre (um)
     - Place
   * - tile
     - c0 to c3
     - 179 or 517, 180 or 516
     - the middle of each quarter of the core
   * - top
     - c0, c1 (register)
     - 430, 260 and 430, 400
     - the register port's read data and blocks registers
   * - top
     - c2, c3
     - 290, 840 and 350, 1,250
     - the west column, beside the pixel pins and further north
   * - top
     - c4
     - 480, H - 233
     - the north of the column and the band north-west of the array
   * - top
     - c5
     - W / 2, half way up the corridor
     - the corridor under the keep-out
   * - top
     - c6
     - W - 375, 150 um above the array
     - the east side, between the drain buffers' strip and the stream
       outputs

A tile's clusters stand at the middles of its core's quarters, and every
cell lies within half the core's side (340 um) of one, the farthest 334.6 um
away (run ``release_1_7``). The top's clusters in the column keep their
places from the die's south-west corner, and the others follow the north
edge, the array, the keep-out and the east edge. Every cell of the top
outside the channels lies within 500 um of a cluster, the farthest 487.3 um
away. The channels hold no cluster, and their cells (the sample bus
registers, the drain arbiter, clock and repair buffers) lie up to 1,083 um
from one.

Clocks, scan and ties
---------------------

A metal change can add no buffer to the clock tree, so every spare flop is
placed on the clock before the tree is built. The flops of a cluster hang on
the cluster's own clock gate (8 flops, the tree's leaf size), which the tree
builder balances with the others. In the top the gate's clock pin is on the
root clock net. In a tile it hangs behind the tile's root clock gate, as every
data register's gate does, so that taking over such a register only drives
the spare gate's enable. The gate's test enable is on ``scan_en``, as for every other gate.
Its functional enable is held low by the cluster's hold flop, a flop on the
free-running clock whose reset pin is tied active. A tie cell cannot hold it,
because the timer then reads the gate as stopped even in shift mode, where
the test enable opens it, and would leave the spare flops' shift paths and
the chain flop after them untimed. A change that takes the cluster's flops
moves the gate's enable pin to the enable that it needs. Until then the
spare flops draw no clock power in functional mode, and they count as gated
flops (93.30% of all flops are behind gates).

Each cluster's flops are stitched, in order along the row, between the chain
flop nearest the cluster and the next flop of its chain, both on the same
clock port, so a taken flop keeps its place in the chain and the shift check
runs through all of them.

Every spare input gets a tie cell of its own when the spares are placed, and
the pins of one constant then share a tie cell, up to 8 pins within 30 um,
within their cluster only. Gates, diodes and tie cells are kept from repair
(``dont_touch``), and their outputs are left open. The flops and clock gates
stay free, because the tree builder must connect their clock pins.

Power grid
==========

A tile has Metal1 rails, vertical Metal4 straps every 60.48 um and horizontal
Metal5 straps every 30.24 um, and the Metal5 straps are its supply pins. The
top has Metal1 rails in its rows and vertical TopMetal1 straps 4 um wide over
the whole die except the keep-out, one of each net every 75.6 um, VDD first at
20 um into the core and VSS 37.8 um after it. Over each tile a TopVia1 array
joins every TopMetal1 strap to each Metal5 pin of its net that it crosses.
TopMetal2 belongs to the chip.

A memory's supply pins are Metal4 strips across its depth: VDD! over the
periphery on the pin side (64 short strips and 4 across the whole depth),
VDDARRAY! over the array on the far side (64), and VSS! over the whole depth
(68 in a 256x64); VDDARRAY! is tied to VDD. A flat drain buffer has them
upright, so horizontal Metal5 straps (2 um every 15 um) cross them and carry
the supply up to the TopMetal1 straps. A standing block buffer has them
running east-west, parallel to Metal5, so the TopMetal1 straps themselves
cross them and join each strip through stacked vias: with the buffers at
x = 30.24 to 149.02 um, VDD crosses them at 50.24 um (over VDDARRAY!) and at
125.84 um (over VDD!), and VSS at 88.04 um. The power stage of the flow
checks every Metal4 strip of every memory for a via to the grid and stops if
one has none.

Feed points
-----------

The static drops of the two levels add, so the 3% per rail is shared out
equally. Each level's drop is computed with the supply held only where the
level above connects to it:

.. list-table::
   :header-rows: 1
   :widths: 20 14 66

   * - Level
     - Limit
     - Feed points
   * - ``rotation_tile``
     - 1.5%
     - the TopVia1 arrays that the top places over a tile: in ``u_tile1``,
       160 on VDD and 168 on VSS, each where a TopMetal1 strap crosses a
       Metal5 pin of its net
   * - ``sunflower_pca``
     - 1.5%
     - its TopMetal1 straps where the chip's TopMetal2 straps cross them,
       235 on VDD and 231 on VSS in run ``release_1_4``

``scripts/feed_points.tcl`` finds these points in the routed layouts of both
levels, and ``make update-feed-points`` writes them into
``signoff/rotation_tile.feeds.toml`` and ``signoff/sunflower_pca.feeds.toml``,
which the two sign-off configurations include. ``make feed-points``, a step
of ``make signoff``, fails when the layouts give other points than the
committed files, for example after a change of either grid or of the tiles'
size or placement.

The tiles are mirrored, so the TopMetal1 straps cross them at two different
sets of places. Every tile gets 160 VDD arrays; a point of a VDD Metal5 pin
lies up to 56.8 um from the nearest one in ``u_tile0`` and ``u_tile2`` and
71.4 um in ``u_tile1`` and ``u_tile3``. ``u_tile0`` and ``u_tile2`` get 189
VSS arrays (37.8 um at most), ``u_tile1`` and ``u_tile3`` 168 (73.0 um).
Each rail of the tile is analysed with the sparsest set of that rail, which
is ``u_tile1``'s for both (the numbers are from the feed point script's log
on the build of run ``area_recovery``).

TopMetal2 at chip integration
-----------------------------

The top's drop rests on this TopMetal2 grid, which the chip must provide or
better:

- horizontal VDD and VSS straps in pairs across the block's whole width,
  kept out of the keep-out, which blocks all layers;
- at most 200 um from one pair to the next, with the outermost pairs at most
  100 um inside the block's south and north edges;
- a TopVia2 array on every crossing of a TopMetal2 strap with a TopMetal1
  strap of the same net.

A pair every 150 to 200 um is usual for the top metal of a chip around a
block of about 2 mm, and it leaves most of TopMetal2 to the chip's own
wiring. We analyse the coarsest case that the rule allows: pairs every 200 um
from 100 um above the south edge, one more pair 100 um below the north edge,
and the two straps of a pair 15 um apart. A finer grid only adds feed points.
The drop in the chip's own grid and in the TopVia2 arrays belongs to the
chip, so each crossing is taken as an ideal source of 4 um square on the
TopMetal1 strap.

Results
-------

The sign-off configurations compute power and drop at the slow corner
(1.08 V, 125 C), where the requirements' targets stand, with the activity of
the full-load run, so a level's limit of 1.5% is 16.2 mV. The figures come
from the sign-off in run ``release_1_4``, in which each tile counts in the
top with the 19.13 mW of its own run and the top draws 86.25 mW in all.

.. list-table::
   :header-rows: 1
   :widths: 22 10 26 42

   * - Level
     - Rail
     - Drop
     - Worst cell (um)
   * - ``rotation_tile``
     - VDD
     - 0.111% (1.20 mV)
     - ``_18766_`` (12.6, 242.3)
   * - ``rotation_tile``
     - VSS
     - 0.073% (0.79 mV)
     - ``clkbuf_leaf_4__00014_`` (191.0, 109.3)
   * - ``sunflower_pca``
     - VDD
     - 0.490% (5.29 mV)
     - ``clkbuf_leaf_0_clk`` (1,192.1, 736.6)
   * - ``sunflower_pca``
     - VSS
     - 0.571% (6.17 mV)
     - ``clkbuf_leaf_6_clk`` (1,183.9, 1,179.0)
   * - both levels
     - VDD
     - 0.601%
     - against 3%
   * - both levels
     - VSS
     - 0.644%
     - against 3%

The top's worst cells are clock buffers in the channel between the tile
columns, at the crossing and beside the northern tiles. The memories' own
supply pins sit within 0.01 mV of the supply.

Most of the drop lies in the via stacks that take the supply down to the
Metal1 rails. In the top these have a single cut on each of Via1 to Via4; a
tile's stacks from Metal4 have four cuts a level. The sheet resistances are
the technology LEF's, with no allowance for 125 C. Even 40% more resistance
would leave the sum of the levels under 0.9%.

Timing
======

Both levels are timed at the slow corner (1.08 V, 125 C, maximum RC) and the
fast corner (1.32 V, -40 C, minimum RC) with a derate of 5% early and late on
cells and nets. Setup and hold are met at both corners in both modes. The
kit's fast SRAM view is characterized at -55 C rather than -40 C, and we use it
at the fast corner as it is.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Item
     - Value
     - Note
   * - ``clk`` period
     - 7.518 ns
     - 133 MHz
   * - ``reg_clk`` period
     - 20 ns
     - 50 MHz
   * - shift period
     - 40 ns
     - 25 MHz, both clocks
   * - uncertainty
     - 225 ps setup, 50 ps hold
     - all clocks and modes

Internal paths
--------------

A clk path has about 6.3 ns for logic and wire: 7.518 ns less 0.225 ns of
uncertainty, about 0.5 ns of clock-to-output, about 0.25 ns of setup and
0.18 ns for the scan flop's input mux.

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - Path
     - Delay, slow corner
     - Margin
   * - micro-rotation pair (two 26-bit add-subtracts in series, the second
       selected by the first one's sign in vectoring)
     - about 4.8 ns, 5.0 ns derated
     - about 1.3 ns (estimate)
   * - SRAM read data into the register beside the macro
     - 5.2 ns clock to output
     - about 1.45 ns (estimate)
   * - SRAM address, data and enable inputs
     - up to about 1.0 ns of hold
     - repaired at both corners

The SRAM's hold requirement is largest at the slow corner, so hold is
repaired at both corners and not at the fast one alone.

Top ports
---------

Port budgets count from the mean clock arrival at the port registers. Each
output comes straight from a flop. Each port is driven by sg13g2_buf_4 and
loads 10 fF. The "inside" columns give what is left for the path between the
pin and its register after the outside delay and the setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 30 12 14 14 15 15

   * - Interface
     - Clock
     - Input delay
     - Output delay
     - Inside, inputs
     - Inside, outputs
   * - pixel stream (``pix_*``)
     - clk
     - 3.4 ns
     - 3.4 ns
     - 3.89 ns
     - 3.89 ns
   * - score and factor streams (``sco_*``, ``fac_*``)
     - clk
     - 4.1 ns
     - 4.1 ns
     - 3.19 ns
     - 3.19 ns
   * - register port (``reg_*``)
     - reg_clk
     - 8 ns
     - 8 ns
     - 11.78 ns
     - 11.78 ns
   * - test ports, func mode
     - clk
     - 50%
     - 50%
     - 3.53 ns
     - 3.53 ns
   * - all ports, shift mode
     - both
     - 50%
     - 50%
     - 19.78 ns
     - 19.78 ns

The pixel budget is short because the formatter is adjacent, and the streams'
budget is long because the fabric bridge is across the die.

Tile ports
----------

Each tile port is registered at the tile's edge, so a path between two tiles,
or between a tile and the top, spends one period on three parts. We give 30%
of the period to the sending tile (clock to output and the way to its pin),
40% to the route in the top and 30% to the receiving tile (the way to its
register and setup). A tile input therefore arrives 70% into the period, and a
tile output leaves 70% of it to the outside, both against the tile's mean
clock arrival.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Tile ports
     - Outside delay
     - In ns
     - Inside the tile
   * - inputs (``smp_*``, ``dir_in_*``, ``drn_ready``, ``rst_n``,
       ``tile_id``)
     - 70% of the period
     - 5.26 ns
     - 2.03 ns
   * - outputs (``dir_out_*``, ``drn_valid``, ``drn_data``)
     - 70% of the period
     - 5.26 ns
     - 2.03 ns
   * - scan ports, func mode
     - 50% of the period
     - 3.76 ns
     - 3.53 ns
   * - all ports, shift mode
     - 50% of the period
     - 20 ns
     - 19.78 ns

The inside budget, 0.3 P - 0.225 ns = 2.03 ns, holds a buffer and a short wire
between a pin and its port register. The reset comes from the top's
synchronizer register and ``tile_id`` is a strap, so both take the budget of a
data input. The top's route then gets the rest of the period:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Route in the top
     - Budget
     - Derivation
   * - tile to tile (direction bus, through ``direction_or``)
     - 3.23 ns
     - P - 0.225 - 2 x 2.03
   * - top register to tile (sample bus, ``drn_ready``)
     - 5.26 ns
     - P - 0.225 - 2.03
   * - tile to top register (drain port)
     - 5.26 ns
     - P - 0.225 - 2.03

Each figure includes the top register's clock-to-output and setup where one
is at the end, and the repeaters and the OR gate on the way. The top is timed
against the tiles' Liberty views, and a flat timing run over both levels
confirms the split.

Power
=====

.. list-table::
   :header-rows: 1
   :widths: 46 18 36

   * - Target (standard cells, slow corner)
     - Limit
     - Measured (run ``release_1_2``)
   * - idle power, as a share of full load
     - at most 15%
     - 11.5% (9.88 of 86.16 mW)
   * - quarter-load power, as a share of full load
     - at most 40%
     - 34.4% (29.64 of 86.16 mW)
   * - flops behind clock gates
     - at least 90%
     - 93.30% (92.39% in a tile, 95.32% in the top)

The three powers come from three runs of the testbench on the final netlists
of the top and the four tiles with their extracted parasitics, summed over
both levels. SRAM macros are reported beside them and left out of the ratios.

- Full load is the sustained workload run: pixels are always offered, both
  output streams are always ready, and the engine starts a pixel every 34
  cycles. Power is averaged over the window that the run prints
  (``workload_from_ns`` to ``workload_to_ns``, six blocks after the first has
  left the engine).
- Quarter load offers pixels at a quarter of that rate, one pixel every 136
  cycles on average, with the streams ready. Power is averaged over the
  run's printed window in the same way.
- Idle runs the clocks with no pixels offered after the engine has drained,
  so all four root gates are closed. Power is averaged over the run's printed
  window of about 12,000 cycles.

The share of gated flops is counted on the final netlists, with each tile
counted four times. A flop counts as gated when its clock pin is reached
through a clock gate.

Figures from simulation
=======================

The testbench prints two figures, which the customer's exit criteria call
for:

.. list-table::
   :header-rows: 1
   :widths: 34 26 40

   * - Figure
     - Limit
     - Run
   * - ``pixel_interval_cycles``
     - at most 34
     - sustained workload (``+test=workload``), the cycles from one block's
       ``sco_tlast`` to the next, divided by 64
   * - ``level_latency_cycles``
     - at most 14
     - isolated pixels (``+test=latency``), read from LEVEL_LATENCY

RTL freeze
==========

The RTL is frozen at commit 22c1bcc, with one rotation unit a tile and one
pixel every 34 cycles. An RTL change after the freeze needs a reason from a
sign-off report, a review or a failing test, and its commit names that
reason. Five changes have been made since: the dropped-frames counter
DROPPED (Sunflower-PCA interface, section Dropped frames), because
STATUS.framing_error tells software that a frame was dropped but not how
many; the register port's handshake across resets (section Resets), because
four cases of the testbench's core_reset and reg_reset runs failed (design
review, R42); and the removal of the handshake's logic that could change no
output, because the top's mutants check failed on it (design review, R44);
the take across a register-port reset, because a request that was high
when the reset began was taken after it and a retry was then taken while the
first access was still open (design review, R45); and the open access that
lasts until its acknowledge, because a retry with ``reg_req`` low at the
edge that served the access hung the port or was carried out again (design
review, R46).
