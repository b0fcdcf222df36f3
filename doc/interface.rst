=========================
Sunflower-PCA interface
=========================

Sunflower-PCA takes pixels from the focal-plane formatter on one AXI4-Stream
port and sends scores and factors to the fabric bridge on two more. All three
run on ``clk``. The payload processor reaches the registers through a
four-phase request/acknowledge port on ``reg_clk``, which is asynchronous to
``clk``. The arithmetic behind the values below is given in the Sunflower-PCA
specification, section Arithmetic.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 11 9 44

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     -
     - south
     - core clock, 133 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     - core reset, active low
   * - ``reg_clk``
     - in
     - 1
     -
     - south
     - register port clock, 50 MHz
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - south
     - register port reset, active low
   * - ``pix_tvalid``
     - in
     - 1
     - clk
     - west
     - pixel beat valid
   * - ``pix_tready``
     - out
     - 1
     - clk
     - west
     - pixel beat accepted
   * - ``pix_tdata``
     - in
     - 64
     - clk
     - west
     - four samples
   * - ``pix_tlast``
     - in
     - 1
     - clk
     - west
     - last beat of a block
   * - ``sco_tvalid``
     - out
     - 1
     - clk
     - east
     - score beat valid
   * - ``sco_tready``
     - in
     - 1
     - clk
     - east
     - score beat accepted
   * - ``sco_tdata``
     - out
     - 32
     - clk
     - east
     - one score
   * - ``sco_tlast``
     - out
     - 1
     - clk
     - east
     - last score of a block
   * - ``fac_tvalid``
     - out
     - 1
     - clk
     - east
     - factor beat valid
   * - ``fac_tready``
     - in
     - 1
     - clk
     - east
     - factor beat accepted
   * - ``fac_tdata``
     - out
     - 32
     - clk
     - east
     - one factor entry with its position
   * - ``fac_tlast``
     - out
     - 1
     - clk
     - east
     - last entry of a block
   * - ``reg_req``
     - in
     - 1
     - reg_clk
     - south
     - access request
   * - ``reg_we``
     - in
     - 1
     - reg_clk
     - south
     - 1 for a write
   * - ``reg_addr``
     - in
     - 8
     - reg_clk
     - south
     - register number
   * - ``reg_wdata``
     - in
     - 32
     - reg_clk
     - south
     - write data
   * - ``reg_rdata``
     - out
     - 32
     - reg_clk
     - south
     - read data, valid while ``reg_ack`` is high
   * - ``reg_ack``
     - out
     - 1
     - reg_clk
     - south
     - access done
   * - ``scan_en``
     - in
     - 1
     - clk
     - south
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - clk
     - south
     - holds both resets inactive for scan
   * - ``scan_in``
     - in
     - 20
     - clk
     - south
     - chain inputs
   * - ``scan_out``
     - out
     - 20
     - clk
     - south
     - chain outputs

``scan_en`` and ``test_mode`` are 0 in functional use. The scan chains are
described in the specification, section Scan.

Streams
=======

A transfer takes place at a rising ``clk`` edge at which ``tvalid`` and
``tready`` are both high. A master holds ``tdata`` and ``tlast`` stable and
keeps ``tvalid`` high until the transfer, and does not wait for ``tready``
before raising ``tvalid``. ``tready`` may change in any cycle. There is no
tkeep, tstrb, tid, tdest or tuser, and all beats are full. Gaps between beats
are allowed on all three streams. The only exception to these rules is a core
reset (see Resets).

Pixel stream
------------

A block is 64 pixels of 16 bands, sent pixel by pixel as 256 beats. Beat b of
a pixel (b = 0 to 3) carries bands 4b to 4b+3, with band 4b+i in bits
16i+15:16i as an unsigned sample. ``pix_tlast`` is high on beat 255 of the
block and low on the others.

For example, a pixel whose band i holds 0x0100 + i is sent as:

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Beat of pixel
     - Bands
     - ``pix_tdata``
   * - 0
     - 3, 2, 1, 0
     - 0x0103_0102_0101_0100
   * - 1
     - 7, 6, 5, 4
     - 0x0107_0106_0105_0104
   * - 2
     - 11, 10, 9, 8
     - 0x010B_010A_0109_0108
   * - 3
     - 15, 14, 13, 12
     - 0x010F_010E_010D_010C

Pixel p of the block occupies beats 4p to 4p+3. ``pix_tready`` is high while
a block buffer is free to receive, and low when both buffers hold blocks that
have not been read out yet. A block buffer goes back to the input side at the
end of the pixel interval in which its block's last pixel started. While the
other buffer holds a block that has not been read out, ``pix_tready`` can
also be low for one or two cycles at a time from the 255th beat of a frame
until two cycles after the frame ends. At full load the engine needs 2,176
cycles per block and the stream 256, so ``pix_tready`` is low about seven
eighths of the time.

Framing
~~~~~~~

Accepted beats are counted from 0, and ``pix_tlast`` is checked against the
count:

- ``pix_tlast`` at count 255: the block is complete and goes to the engine.
- ``pix_tlast`` at a count below 255: STATUS.framing_error is set, the partial
  block is dropped, and the next beat is counted as beat 0.
- Count 255 without ``pix_tlast``: STATUS.framing_error is set, beats 0 to 254
  are dropped, and this beat is kept as beat 0 of a new block (its sums start
  with it, and the next beat is beat 1).

A dropped block does not reach the engine and gives no scores, no factor and
no count in BLOCKS. A lost beat anywhere in a block costs that block alone:

.. list-table::
   :header-rows: 1
   :widths: 34 42 12 12

   * - What arrives
     - Outcome
     - Blocks lost
     - Added to DROPPED
   * - 256 beats, ``pix_tlast`` on beat 255
     - block complete
     - 0
     - 0
   * - beat k < 255 lost
     - the block's ``pix_tlast`` comes at count 254 and is early, so the block
       is dropped and the next block is complete
     - 1
     - 1
   * - beat 255 lost
     - the next block's beat 0 comes at count 255 without ``pix_tlast``. Beats
       0 to 254 are dropped and the next block is received whole.
     - 1
     - 1
   * - beat 255 present, its ``pix_tlast`` flag missing
     - the block is dropped, and its beat 255 starts a new block that
       misaligns the next one. That block is dropped at its beat 254, which
       starts another block that its beat 255 ends early. The block after is
       complete.
     - 2
     - 3
   * - core reset while beat 100 is being sent
     - the count restarts at 0, and the rest of the block ends with an early
       ``pix_tlast`` and is dropped
     - 1, besides the blocks that the reset discards
     - 1, counted from 0 after the reset

The last case sets framing_error after the reset has cleared it, so after a
reset in mid-block STATUS reads 0xA once the rest of the block has passed.
That a missing flag alone costs two blocks is a known limitation of the
scheme. The column Added to DROPPED counts the frames that the rules drop
(see Dropped frames). A missing flag drops three: the block's beats 0 to
254, at its beat 255; a frame of that beat 255 and the next block's beats 0
to 253, at that block's beat 254; and a frame of the next block's beats 254
and 255, which its ``pix_tlast`` ends early.
After a core reset in mid-block DROPPED reads 0 at once and 1 once the rest of
the block has passed.

Score stream
------------

Each pixel gives four beats, scores k = 0 to 3 in that order, and the pixels
of a block leave in order, so a block is 256 beats with ``sco_tlast`` on the
last (pixel 63, k = 3). ``sco_tdata`` holds the 22-bit score sign-extended to
32 bits. A score of -3 is 0xFFFF_FFFD, and the largest, 1,048,560, is
0x000F_FFF0.

Factor stream
-------------

A block's factor is 136 beats in row-major order of the upper triangle:
(0,0), (0,1) to (0,15), (1,1) to (1,15), and so on to (15,15), which carries
``fac_tlast``. Each beat is::

    fac_tdata[31:28]  row i
    fac_tdata[27:24]  column j
    fac_tdata[23:0]   R[i][j], 24-bit two's complement, 3 fraction bits

For example, R[2][5] = -3 is beat 34 (counting from 0) and reads
0x25FF_FFFD. A block's factor stream starts after its last pixel has passed
through the tiles. With ``fac_tready`` held high a factor leaves two beats in
every five clk cycles, 136 beats in 337 cycles.

The two output streams are independent. Scores of one block may leave before
or after the factor of the block ahead, and the consumer must not rely on any
order between the streams.

Registers
=========

``reg_addr`` numbers 32-bit registers. Addresses that are not listed read 0
and ignore writes, and all requests are acknowledged.

.. list-table::
   :header-rows: 1
   :widths: 14 16 16 10 44

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x00 to 0x3F
     - EIGEN
     - read, write
     - 0
     - pending entry E[k][b] at address 16k + b, signed Q1.15 in bits 15:0.
       Bits 31:16 read 0 and are ignored on a write.
   * - 0x40
     - CONTROL
     - write
     - 0
     - bit 0 = 1 commits the pending set, and 0 does nothing. Reads 0.
       Ignored while STATUS.reset_seen is 1.
   * - 0x41
     - STATUS
     - read, bits 1 and 3 write 1 to clear
     - 0x8
     - see below
   * - 0x42
     - BLOCKS
     - read
     - 0
     - blocks whose factor stream has ended (``fac_tlast`` accepted), 32 bits,
       wraps. It goes up at the clk edge after the one that transfers
       ``fac_tlast``, and a read carried out at that edge returns the old
       count.
   * - 0x43
     - LEVEL_LATENCY
     - read
     - 0
     - longest level of the diagonal chain since the core reset, in cycles, in
       bits 7:0. Reads 14 in normal operation.
   * - 0x44
     - DROPPED (from release 1.3)
     - read
     - 0
     - frames dropped by the framing rules since the core reset, in bits
       15:0, wraps from 0xFFFF to 0 (see Dropped frames). Bits 31:16 read 0.

For example, entry 7 of eigenvector 2 is at 0x27, and 0.5 is written there as
0x0000_4000. Releases before 1.3 read 0 at 0x44, as at any address that is not
listed.

.. list-table::
   :header-rows: 1
   :widths: 8 20 20 8 44

   * - Bit
     - Name
     - Access
     - Reset
     - Meaning
   * - 0
     - commit_pending
     - read only
     - 0
     - a commit waits for the block in the engine to pass the projector
   * - 1
     - framing_error
     - write 1 to clear
     - 0
     - a block has been dropped by the framing rules
   * - 2
     - engine_busy
     - read only
     - 0
     - a complete block has been received and has not yet left on the
       factor stream: from the fourth clk edge after its ``pix_tlast`` is
       accepted until the clk edge after its ``fac_tlast`` is accepted
   * - 3
     - reset_seen
     - write 1 to clear
     - 1
     - a core reset has happened. Commits are ignored while it is 1.
   * - 31:4
     -
     - read only
     - 0
     - read 0

Dropped frames
--------------

DROPPED (address 0x44, from release 1.3) counts the frames that the framing
rules drop: it goes up by one each time one of the three rules of Framing
drops beats, which is also each time STATUS.framing_error is set, whether or
not the flag was already 1. It counts frames, not blocks: a missing
``pix_tlast`` drops three frames for two blocks lost (see the table in
Framing). Bits 15:0 hold the count and wrap from 0xFFFF to 0; bits 31:16 read
0. A write to 0x44 changes nothing and is acknowledged. A core reset clears
the count; a register-port reset does not.

A read returns the count as it stands when the access is carried out in the
clk domain. The count goes up at the clk edge at which STATUS.framing_error
is set, two clk edges after the transfer of the beat that ends the dropped
frame; a read carried out at that same edge returns the count without that
drop, and the next read returns it with the drop. Seen from the register
port, whose accesses the processor cannot place on clk edges, a read that
meets a drop returns the old or the new count.

For example, after a core reset and then a block whose ``pix_tlast`` came
on beat 200, DROPPED reads 0x0000_0001; after a further 65,535 drops it
reads 0x0000_0000.

Eigenvector sets
----------------

EIGEN reads and writes reach the pending set. The projector uses the current
set, which changes only on a commit and only between blocks, so each block
is projected with one set. A commit makes the pending set current once the
projector has taken the last sample of the block ahead: at the next block's
start when that block follows at once, otherwise in the pixel interval after
the last pixel of the block ahead started. With no pixel being projected
(engine_busy is 0, or a block is only draining its factor) it is taken at
once, before ``reg_ack`` rises.
Until it is taken, commit_pending reads 1, and an EIGEN write waits for it:
its ``reg_ack`` is held until the commit has been taken, and the write then
goes into the pending set. A set therefore cannot be torn by a late write.

Both sets are 0 after a core reset, so all scores are 0 until the first
commit.

Software follows this sequence after every core reset, when reset_seen
reads 1:

1. Write STATUS = 0x8 to clear reset_seen.
2. Write all 64 EIGEN entries.
3. Write CONTROL = 0x1.
4. Read STATUS. If reset_seen is 1, a core reset came during the sequence and
   the commit was ignored, so the sequence starts again at step 1.

Software clears framing_error by writing 0x2 alone, and writes bit 3 only in
step 1. An access that waits through a core reset is carried out after it
(see Resets), and a write of bit 3 at any other step could then clear the
reset_seen that the reset has set.

To change the set in normal operation, software writes the entries that
change and commits. It may start on the next set at once, since each write
waits for the commit ahead of it.

Handshake
---------

1. The processor drives ``reg_addr``, ``reg_we`` and ``reg_wdata`` and raises
   ``reg_req`` at the same ``reg_clk`` edge or later, and holds all four until
   it sees ``reg_ack`` high.
2. The port takes the request at the first ``reg_clk`` edge at which it sees
   ``reg_req`` high, once it has seen ``reg_req`` low at an earlier edge
   while no access that it took was waiting for ``reg_ack``. At that edge
   it copies ``reg_addr``, ``reg_we`` and bits 15:0 of ``reg_wdata`` into
   registers of its own, and it does not read them again for this access.
3. The access is carried out in the clk domain, and ``reg_ack`` rises.
   For a read, ``reg_rdata`` is valid from the edge at which
   ``reg_ack`` rises until ``reg_ack`` falls, and it keeps that value until
   the next access is carried out. For a write it has no defined value.
4. The processor drops ``reg_req`` at any time after it has seen ``reg_ack``
   high, however long it holds it first, and may change the other inputs from
   then on.
5. ``reg_ack`` falls at the first ``reg_clk`` edge at which the port sees
   ``reg_req`` low. The processor raises ``reg_req`` again only after it has
   seen ``reg_ack`` low.

``reg_ack`` rises once for each request, at a ``reg_clk`` edge at which
``reg_req`` is high, and falls only after ``reg_req`` has fallen, apart from
its asynchronous fall at a register-port reset. It changes only at
``reg_clk`` edges otherwise.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Step
     - Bound
   * - ``reg_req`` high to ``reg_ack`` high
     - 8 ``reg_clk`` cycles at most
   * - ``reg_req`` low to ``reg_ack`` low
     - 1 ``reg_clk`` cycle
   * - EIGEN write while commit_pending is 1
     - the wait for the commit, then as above
   * - end of a reset to ``reg_ack`` high, for an access that the reset met
     - 8 ``reg_clk`` cycles at most from the later of the end of a core
       reset and the rise of ``reg_req``. An access that a register-port
       reset meets is not acknowledged (see Resets)
   * - end of a register-port reset to ``reg_ack`` high, for a request
       raised during the reset with ``reg_req`` low before it
     - 8 ``reg_clk`` cycles at most

Taking a request flips a request phase, which passes a two-flop
synchronizer into the clk domain. The access is carried out at the second
clk edge after the synchronizer's output has changed, the same edge for a
read and for a write, unless an EIGEN write waits for a commit. The access
flips a served phase, which passes a two-flop synchronizer back, and
``reg_ack`` rises at the next ``reg_clk`` edge. So with ``reg_req`` raised
after edge 0, the port takes the request at edge 1 and ``reg_ack`` rises at
edge 5, or at edge 6 when a synchronizer resolves a cycle late. The commit's
wait lasts until the last pixel of the block in the engine has started and
passed the projector. At full load commit_pending stays 1 for at most 2,177
``clk`` cycles, for a commit made just after a block's first pixel has
passed its window. The wait has no bound while the score stream is held off
in the middle of a block.

Resets
======

Each reset is asserted asynchronously and must stay low for at least one
cycle of its own clock. A domain leaves reset at the second rising edge of
its clock after its reset input rises, and that edge is the end of the
reset. No port accepts a transfer while the logic behind it is in reset.
``pix_tready``, ``sco_tvalid`` and ``fac_tvalid`` are low during a core
reset, ``reg_ack`` is low during a register-port reset, and a register access
that has not been carried out when a core reset begins waits until the reset
has ended.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Port
     - Core reset alone
     - Register-port reset alone
   * - ``pix_tready``
     - low from the fall of ``rst_n``, high again within four clk cycles
       after ``rst_n`` rises
     - unaffected
   * - ``sco_tvalid``, ``fac_tvalid``
     - low from the fall of ``rst_n``. A packet in progress ends without
       ``tlast``.
     - unaffected
   * - ``reg_ack``
     - follows the handshake. It rises for an access carried out before the
       reset, even during the reset, and for one that waited, after it. It
       does not fall while ``reg_req`` is high.
     - low from the fall of ``reg_rst_n`` until the next request after the
       reset is acknowledged
   * - ``reg_rdata``
     - unchanged (its register has no reset)
     - unchanged
   * - requests
     - taken as usual. An access not yet carried out waits and is carried
       out after the reset. No access is carried out twice.
     - the access in progress is carried out once with the inputs taken at
       its request, or not at all, and is not acknowledged. No access is
       carried out twice.

A core reset discards all blocks that have not completely left on both
streams, the block being received included. It clears both eigenvector sets,
BLOCKS, LEVEL_LATENCY, DROPPED, framing_error and commit_pending, and sets reset_seen,
so STATUS reads 0x8. The formatter's rest of a cut block is then dropped by
the framing rules, and the next block is processed normally. An access
carried out just before a core reset is acknowledged as usual, although the
reset may have undone it, and reset_seen tells software to load the set
again (see Eigenvector sets).

A register-port reset returns the handshake to idle on both clocks, so the
access in progress gets no acknowledge. The port takes the next request only
once it has seen ``reg_req`` low, so a request that the processor holds
across the reset is not taken again, whether or not it was acknowledged
before, and neither is one raised just before the reset and not yet taken.
The port tells such a request from one raised in the reset by the order of
the rise of ``reg_req`` and the fall of ``reg_rst_n``, also when both come
between the same two ``reg_clk`` edges. When they come together, either
order may be taken. The processor's side of the port is normally reset with
``reg_rst_n``, which drops ``reg_req``. A processor that is not reset and is
still waiting for ``reg_ack`` must drop ``reg_req`` and raise it again. An
EIGEN write held behind a commit is dropped if the reset comes before the
commit is taken. The eigenvector sets, the other registers, the engine and
the streams are not touched.

A transfer offered in the first cycle after a reset ends is handled like any
other. A pixel beat offered then is held until ``pix_tready`` rises and is
taken as beat 0 of a block. A register request raised in the first
``reg_clk`` cycle after either reset ends, with ``reg_req`` low before it,
is carried out and acknowledged within the bounds above. A request raised
while the register port is in reset, with ``reg_req`` low before it, is
taken at the first ``reg_clk`` edge after the reset ends.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - commit and a block start at about the same time
     - The order is free. The block uses either the old set or the new one,
       never a mix. Every block whose last pixel beat is accepted after
       ``reg_ack`` has risen for the commit uses the new set, and every block
       whose first score left before ``reg_req`` rose uses the old one.
   * - commit with no block in the engine
     - taken at once, before ``reg_ack`` rises
   * - commit while a commit is pending
     - no change, acknowledged as usual
   * - commit while reset_seen is 1
     - ignored, commit_pending stays 0
   * - EIGEN write while a commit is pending
     - ``reg_ack`` is held until the commit has been taken, then the write
       goes into the pending set
   * - register-port reset with an EIGEN write held behind a commit, and
       ``reg_req`` falling at about the cycle in which the commit is taken
     - The order is free. The write goes into the pending set once, or is
       dropped. Inputs that change after the request was taken are never
       used for it.
   * - EIGEN read while a commit is pending
     - carried out at once, returns the pending entry
   * - STATUS write 1 to clear and a new framing error in the same cycle
     - the new error wins and framing_error stays 1
   * - BLOCKS or LEVEL_LATENCY read while it changes
     - the order is free, and the read returns the old or the new value
   * - DROPPED read while a frame is dropped
     - a read carried out at the clk edge at which the drop is counted
       returns the count without it (see Dropped frames); from the register
       port the order is free
   * - write to DROPPED
     - ignored and acknowledged, the count goes on
   * - register access during a core reset
     - taken, carried out after the reset ends and acknowledged then
   * - core reset after an access was carried out, before its acknowledge
     - ``reg_ack`` rises for it as usual, during or after the reset. The
       access is not carried out again.
   * - core reset while ``reg_ack`` is high
     - ``reg_ack`` stays high until the port sees ``reg_req`` low
   * - register-port reset during an access
     - ``reg_ack`` falls at once and stays low during the reset. The access
       is carried out once with the inputs taken at its request, or not at
       all, and gets no acknowledge. A ``reg_req`` that was high when the
       reset began is not taken until it has been low.
   * - ``reg_req`` dropped and raised again before ``reg_ack``, while the
       port holds an access that it took (a processor that retries after a
       register-port reset, although its request was raised in the reset
       and taken after it)
     - The raise is not taken. ``reg_ack`` rises for it at the first
       ``reg_clk`` edge that sees ``reg_req`` high once the access already
       taken has been carried out and its served phase is back, however
       many edges saw ``reg_req`` low, which can be sooner than for a new
       request. The access is carried out once, with the inputs taken at
       its request.
   * - score stream held off
     - the score FIFO fills, the engine stops starting pixels, and the block
       buffers fill until ``pix_tready`` stays low. Nothing is lost.
   * - factor stream held off
     - blocks already in the engine finish into their drain buffers. A block
       whose drain buffer has not streamed out yet waits with the engine
       idle, and scores already made keep leaving.
   * - both output streams held off
     - the engine stops at whichever of the two cases comes first. Both
       streams resume in order when released, with no beat lost or
       repeated.
   * - drain buffer still full when the next block would start
     - the block does not start, bubbles pass until the buffer's
       ``fac_tlast`` has been accepted, and the block then starts with no
       loss
   * - framing error while earlier blocks are in the buffers or the engine
     - only the block being received is dropped
   * - ``pix_tvalid`` during a core reset
     - not accepted, ``pix_tready`` is low

A block's factor is made only after its last pixel has started, and a pixel
starts only when the score FIFO has room. The consumer must therefore take
scores without waiting for the factor of the same block. It may hold the
factor stream while it takes the scores of the next block.
