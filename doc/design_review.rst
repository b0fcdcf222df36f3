===========================
Sunflower-PCA design review
===========================

The architecture was reviewed against the customer's requirements before
design work, and each later change of it is reviewed in the same way, by
working concrete cases through it: area and pin counts against the
floorplan, timing budgets across boundaries and corners, the clock and power
plans, and the design's hazards. Only faults that could
be shown with a failing case are reported. Each finding below has been fixed
in the specification and the interface description, or gives the reason for
no fix. A row is closed when the test or run in its last column has passed
and is recorded in runs/.

R1 to R14 concern the architecture, R12 to R14 being found on the corrected
plan. R15 to R19 concern one rotation unit a tile, R20 to R25 the top with
its block buffers standing at the west edge, R26 to R36 the spare cells, the
metal-only stage and the dropped-frames counter, R37 to R41 the layouts with
that counter in the RTL, R42 and R43 the register port across resets and
the tile at its starting utilization, R44 the logic that the register
port's handshake needs, and R45 and R46 the register port's take across a
register-port reset. The record of each later change in
runs/ names its group of findings.

.. list-table::
   :header-rows: 1
   :widths: 5 7 32 30 26

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - Held registers on the shared buses. An idle tile's direction output
       register kept its last pair with the valid bit set, and valid bits
       behind a gate enabled by the stage ahead could load 1 but not 0. At
       full load tile 0 still drove row 15's pair in a cycle when the same
       lane belonged to row 2 in tile 2, so about 44% of pixels rotated row 2
       with wrong directions. In the isolated-pixel run tile 3 kept row 12's
       bits and corrupted rows 13 and 14. The sample bus had no valid bit, so
       a bubble repeated the previous pixel and R got a 65th update, and the
       root gate could not close.
     - Output port registers load zero when their stage holds no vectoring.
       Valid bits sit on the free-running branch. The sample bus has a valid
       bit, and a tile's root gate closes only when no valid bit is set in it.
     - Full-load and isolated-pixel runs bit-exact against the model. An
       assertion that at most one tile drives a nonzero lane. The idle run
       with all tile clocks stopped.
   * - R2
     - high
     - A core reset at beat 100 made the formatter's beat 100 the engine's
       beat 0, and with count framing alone every later block mixed two real
       blocks.
     - The count is resynchronized on ``pix_tlast``, and both framing errors
       drop one block and set STATUS.framing_error (with the change of R13).
     - A core reset at beat 100 loses one block and the next is bit-exact.
       Framing runs with an early and with a missing ``pix_tlast`` do the
       same.
   * - R3
     - high
     - The rotation unit was counted at 5,000 cells. Eight stages of two
       micro-rotations are 832 add-subtract bit slices on 26 bits, the kit
       has no full-adder cell, ripple carries miss the clock, and the gain
       constant 39797 has seven signed digits. A unit is 7,500 to 8,000
       cells, a tile 20,000 at two units and 12,500 at one.
     - Estimates corrected. ``UNITS`` is chosen among the admissible values
       (R6) from trial counts, and the goals follow the choice.
     - Trial synthesis of the tile at two units and of one unit alone,
       recorded in runs/ with the choice and its reason.
   * - R4
     - high
     - The four drain ports went north through one 40 um channel: about 148
       wires against 166 vertical tracks, 99 after the usual layer
       adjustments, with no vertical layer over the tiles.
     - The round-robin arbiter and a 34-bit register sit in the channels at
       the middle of the array, so one path of about 50 wires runs north.
     - The top's global route, with its congestion map committed, shows no
       overflow in the channels.
   * - R5
     - medium
     - A 2.1 mm die left no clearance at the keep-out. With a core margin of
       17.5 um the corridor under the keep-out was 22.5 um, the channel
       between the northern tiles ran under it, and a 256x64 buffer with its
       40 um halo needed 824.5 um where 822.5 um were free.
     - The die is sized by W >= (m + 784.5 + h) / 0.4 and
       H >= 2m + 2T + 40 + c + W/5, with a corridor c of at least 40 um.
     - The floorplan check in CI (keep-out clearance, halos, channel widths,
       corridor height).
   * - R6
     - medium
     - Three units start 16 vectorings in 12 slots, so lanes had two
       drivers, and with a level longer than the interval the latency
       monitor paired rows of different pixels. One unit had no table with
       all levels at 13, because in tile 0 the rotation (7, 8) and the
       vectoring of row 15 fell in one slot (195 - 93 = 3 x 34), as did (3, 4)
       and row 11 in tile 3.
     - A second direction channel at three units, assigned by the table.
       Lane 0 carries the pixel's parity. A value is admissible only with a
       table that keeps all levels within 14 cycles.
     - The schedule generator's check of the table, the schedule assertions
       in the RTL, and the latency run at the chosen value.
   * - R7
     - medium
     - After a commit of set A, writes of set B that came before the block
       start were copied with it, and the block used A with ten entries of
       B. A write of all ones to clear the framing error also cancelled the
       commit.
     - The acknowledge of an EIGEN write is held while a commit is pending.
       The commit is taken at the next block start, or at once with no block
       in the engine. commit_pending is read only.
     - The register run writes set B right after committing A. The next
       block uses exactly A, and the one after the commit of B uses exactly
       B.
   * - R8
     - medium
     - An acknowledge flag set just before ``rst_n`` had already entered the
       reg_clk synchronizer, so ``reg_ack`` rose during the reset for an
       access that the reset had undone.
     - The core reset is synchronized into reg_clk and clears the
       acknowledge synchronizer. The read data register has no reset.
     - A core reset between the core's acknowledge and ``reg_ack``, for a
       write and for a read, gives no acknowledge until the access has been
       carried out after the reset.
   * - R9
     - low
     - The factor beat format contradicted itself: a sign-extended entry
       cannot also hold the row and column in bits 31:24.
     - Entry in bits 23:0, row in 31:28, column in 27:24.
     - All factor beats compared with the model in all runs.
   * - R10
     - low
     - Both units of a tile can finish a last-pixel result in one cycle
       (tile 3 does in one table found), and the drain FIFO took one.
     - The drain FIFO accepts two entries a cycle.
     - An RTL assertion that no drain FIFO overflows, and the factor
       compared in all runs.
   * - R11
     - low
     - The SRAMs' address and write inputs need about 1.0 ns of hold at the
       slow corner, which hold repair at the fast corner alone misses.
     - Hold is repaired at both corners, with the SRAM inputs planned for.
     - Hold at both corners, in both modes, in the first full sign-off pass.
   * - R12
     - high
     - A core reset in the middle of an eigenvector update cleared the
       entries already written. The rest were written and committed, so a
       half-zero set became current with no sign to software.
     - STATUS.reset_seen is set by each core reset (reset value 1), and
       commits are ignored while it is 1. Software clears it before it
       reloads all 64 entries, and reads it again after the commit.
     - The core reset run, with a core reset after half of a reload: the
       commit is ignored, reset_seen reads 1, and after a full reload the
       next block is bit-exact.
   * - R13
     - medium
     - A lost beat 255 made the next block's beat 0 arrive at count 255
       without ``pix_tlast``. Discarding beats up to the next ``pix_tlast``
       then threw away that intact block too.
     - A beat 255 without ``pix_tlast`` is kept as beat 0 of a new block. A
       beat whose ``pix_tlast`` flag alone is lost still costs two blocks,
       which stands as a known limitation.
     - The framing run that drops beat 255 of a block: one block is lost and
       the next is bit-exact.
   * - R14
     - medium
     - The core reset cleared the flops that drive ``reg_ack``, so
       ``reg_ack`` fell asynchronously under a processor that was sampling
       it.
     - The core reset clears only the two stages of the acknowledge
       synchronizer. ``reg_ack`` comes from two further reg_clk flops, reset
       only by ``reg_rst_n``.
     - The core reset run, which resets the core while ``reg_ack`` is high
       and away from any ``reg_clk`` edge, with a bench check that
       ``reg_ack`` changes only at ``reg_clk`` edges outside a register-port
       reset. A copy of the design with ``reg_ack`` taken from the
       synchronizer fails it.
   * - R15
     - low
     - The schedule check's model of the drain FIFO let an entry leave in the
       cycle after it was shown, one cycle before the RTL can: the arbiter
       grants a shown head, the tile registers the grant, and the head leaves
       a cycle later. In tile 1, with grants in cycles 0 mod 4, results
       written at the end of cycles 39 to 41 and 50 to 52 reach 3 entries in
       the RTL where the check counted 2. A later table could have passed the
       check and overflowed the FIFO.
     - The check models the registered grant. It now finds 2, 3, 3 and 4
       entries in the four tiles against the FIFO's 4.
     - The schedule check in CI, and the drain FIFO's overflow assertion in
       every run of the testbench.
   * - R16
     - low
     - The register-port run that withdraws an EIGEN write compared the
       neighbouring entry's read with the sign-extended value. A negative
       entry (seed 2: 0xDC74) read back as 0x0000DC74, which is right, since
       bits 31:16 read 0, and the run failed.
     - The comparison masks the expected value to 16 bits, as the other
       reads do.
     - The ``reg_reset`` run at seeds 1 to 6.
   * - R17
     - low
     - The interface bounded the wait of a commit during a block by the
       2,140 cycles measured from the block's first score beat. A commit made
       in slot 3 of a block's first interval, just after that interval's
       window, stays pending for 64 x 34 + 1 = 2,177 cycles.
     - The interface gives 2,177 cycles as the longest time that
       commit_pending stays 1 at full load.
     - The ``registers`` run. At full load it steps commits one reg_clk
       period at a time across a block start and times each from the port
       by an EIGEN write held behind it. It fails on a wait over 2,177
       cycles once the port's stated latency is taken off, and when no
       commit of the sweep lands just after the window. The first long wait
       measures 2,174 to 2,183 cycles.
   * - R18
     - low
     - The generated schedule table read "Rows 14 are never read from the
       store".
     - The generator writes the singular for one row.
     - The generated table.
   * - R19
     - note
     - Levels 1 to 13 now take exactly 14 cycles, the requirements' bound,
       so the direction bus's path from a tile through the top's OR can no
       longer take an extra register if it misses timing.
     - None needed now. The smaller tiles shorten that route, and its
       slack is read at every layout run.
     - Flat timing across both levels at the slow corner.

   * - R20
     - medium
     - The feed point counts in the specification (270 and 297 arrays a
       tile, 317 and 324 at the top) exceed what the new grid can give: at
       most 9 TopMetal1 straps a net cross a 655.20 um tile, so at most 198
       arrays, and about 235 and 225 feed points at the top.
     - The counts came from an earlier layout and had not been updated
       (release 1.0's top had 255 and 272). The feed points were found again on
       the new layout (160 VDD and 168 VSS arrays in ``u_tile1``, 238 and
       231 at the top) and written into the sign-off configurations, and the
       specification takes them from the script's log.
     - ``make feed-points`` in the release run, and the drop at both levels
       in its sign-off.
   * - R21
     - low
     - The tile was analysed with the vias of the tile that has the fewest
       arrays of both nets together; for one rail another tile can be
       sparser (with the new straps ``u_tile0`` has 160 VDD and 189 VSS
       arrays, ``u_tile1`` 160 and 168).
     - The feed point script takes each rail's worst tile on its own: the
       fewest arrays of that net, then the farthest point from one. Both
       rails now come from ``u_tile1``.
     - ``make update-feed-points``, whose log lists every tile's counts.
   * - R22
     - medium
     - Channels of 40 um, which is no multiple of either track pitch, would
       put the mirrored tiles' pins off the tracks next to the crossing.
     - None needed in the layout: the floorplan snaps the channels down to
       39.84 um between the columns and 39.90 um between the rows, so the
       tile origins stay on the site and track grids. The specification now
       gives those widths.
     - The floorplan check in CI (channels 39.84, 39.84, 39.90, 39.90 um).
   * - R23
     - medium
     - The plan said the tree balances every sink within 0.2 ns, yet that
       registers arrived up to 0.8 ns after the mean, and it did not say what
       the mean is.
     - The 0.2 ns is the tree builder's target, not a result. The mean is
       the constraints' mean clock arrival over the block's registers at
       each corner, and the specification now gives the arrivals that the
       routed tree reaches (top registers 1.786 to 2.141 ns, tiles' 1.859 to
       2.039 ns at the slow corner).
     - The flat timing check, which measures the arrivals on every build.
   * - R24
     - low
     - H = 2m + 2T + 40 + c + W/5 counts a top margin that the keep-out
       covers, so the corridor comes out 72.5 um, not 40 um, and 57,480 um2
       could be saved.
     - None. East of the keep-out the two drain buffers, the strip between
       them and the lower one's halo need 397.6 um above the array; without
       the margin 392.2 um are left. The specification now gives this
       reason.
     - The floorplan stage, which stops when the lower drain buffer's halo
       reaches the array.
   * - R25
     - low
     - The die derivation said T is rounded to whole rows (655.20 um is
       173.33 rows) and that a standing buffer takes m + 118.78 + 40 um of a
       column that already excludes m.
     - Wording corrected: T is a multiple of 3.36 um and leaves a part row,
       and the buffer takes 118.78 + 40 um. The 57.4% of rows is the tile
       floorplan's own measure.
     - None needed.
   * - R26
     - medium
     - The router may cure an antenna on a rerouted net with a diode cell of
       its own, which is a new cell and not a metal change, and a change
       without a free diode nearby would then have no cure.
     - Two spare diodes in every cluster. The metal-only stage compares
       every cell's master, place and orientation with the base and fails on
       any difference, runs check_antennas on the routed change and fails on
       a violation, asking for a spare diode in the patch.
     - The stage's cell and antenna checks and sign-off's antenna check on
       both qualification changes and on release 1.3 (0 violations). A cure
       by spare diode has not been needed yet, so it is not exercised.
   * - R27
     - high
     - A flop taken after the clock tree is built needs a clock, and
       joining a leaf net without a new buffer can break the leaf's slew or
       fanout, or leave the flop unbalanced.
     - Each cluster's flops hang on their own clock gate, placed before the
       tree so that the builder balances it, with its enable held low by a
       flop in reset (a tie cell made the timer stop the clock in shift
       mode). A change moves only the gate's enable.
     - Sign-off's clocks and slack checks on release 1.3, whose counter runs
       on the gates of c0 and c1.
   * - R28
     - high
     - A change applied to a layout rebuilt from the sources, but not the
       released one (another thread count, another tool version), would ship
       a GDS whose base layers differ from the masks already made.
     - The stage reads the base GDS's digest and fails unless it equals the
       release manifest's line. Sign-off's frozen check then compares the
       changed layout with the release's routed DEF.
     - The digest check, seen to fail on another build (run
       ``eco_qualification``), and the frozen check of release 1.3.
   * - R29
     - medium
     - A spare flop off the scan chains would leave a taken flop untested by
       scan, and stitching it in later is a change of the base.
     - Spare flops are stitched after the nearest chain flop on the same
       clock port. A spare flop whose output reaches the next chain flop
       through a hold buffer counts as free (release 1.3 met one in c0).
     - The scan shift check through all twenty chains of the changed top.
   * - R30
     - medium
     - When a change takes every pin that a tie cell held, the cell was left
       with no pin on a net, and sign-off counted it as removed (13 cells in
       the first trial of release 1.3).
     - Ties are shared within a cluster only, and the stage keeps a tie
       cell's net, without wires, when it loses its last load.
     - Sign-off's goal cells_removed at most 0 on release 1.3.
   * - R31
     - medium
     - DROPPED counts frames, not blocks: a missing ``pix_tlast`` drops three
       frames for two blocks lost, so software that reads the count as blocks
       lost would be one off for every such case.
     - The interface's framing table gains the column Added to DROPPED, and
       the text says how a missing flag drops three frames.
     - The bench run ``dropped``, which checks each row's increment against
       the model and the column.
   * - R32
     - high
     - The read data register is clocked on every access and holds through
       its load select, so a count ORed into its D input would load on a
       write to 0x44, which the RTL does not, and the equivalence checks
       would fail.
     - The count enters each bit through the inverted read value, ahead of
       the load select, which passes it only on a read.
     - Sign-off's equiv and rtl checks on release 1.3, the bench's writes to
       0x44, and a patch that feeds read bit 7 from the wrong count flop,
       which the equivalence checks fail (run ``release_1_3``).
   * - R33
     - medium
     - CI judged only the frozen design's function, so a change whose bench
       or RTL patch no longer applied, or whose new logic a mutant survived
       in, would pass CI.
     - A fourth CI lane makes the patched copy and runs lock, design, bench,
       mutants and coverage on the change's configuration.
     - CI (``function-change``).
   * - R34
     - medium
     - The recorded figures of the metal-change configuration were the
       qualification's, so a release run's record check would compare the
       change with another patch.
     - The change has its own configuration, whose figures were recorded on
       a rehearsal of the change on the working build before the release.
     - The record check of the release run.
   * - R35
     - high
     - The ECO make variables built and timed the changed top with the
       tile's qualification variant, so the top would have been signed off
       with a tile that is not the released one.
     - The top's change defaults to the released tile's build, and the
       configuration's tile to ``build/tile``.
     - Sign-off's levels check in the release run, which finds the tile's
       own passing run on the same GDS.
   * - R36
     - medium
     - With the tile's equivalence proof run without its control rule, a
       functional clock gate that can glitch would pass.
     - The netlist before the spare stage is proved with the rule on, and
       the netlist with spares with it off; the spare stage only adds cells
       and rethreads four scan inputs.
     - ``make tile-equivalence-reject`` in CI, which passes only when the
       proof with the rule fails on two copies with a gate that can glitch.
   * - R37
     - high
     - The locked bench is release 1.3's, with DROPPED checked after every
       framing row, and it fails the frozen RTL, where DROPPED reads 0. A
       bench folded in one commit and the RTL in another, or a lock renewed
       after the fold, leaves a landing between them whose CI fails.
     - The RTL patch, the bench patch and the bench's two runs (``dropped``,
       ``dropped_wrap``) are folded in one commit, on which ``signoff lock``
       and ``make ci`` passed before anything else changed.
     - The fold's commit (2d5ccb1) with LOCK PASS and CI 12 passed, and the
       equivalence of the folded RTL and synthesis to release 1.3's patched
       copies (run ``release_1_4``).
   * - R38
     - high
     - With scan_en timed as data in the shift mode from the mean clock
       arrival, sign-off assumes no change of scan_en before about 2.1 ns
       after the clk port's edge. A tester that changes it right after the
       edge races that edge into the flops whose clocks arrive late, and no
       check would see it.
     - The tester's window is stated from the clk port's edge, 5 ns to
       20 ns (integration notes, section Test). The shift mode's minimum
       input delay of 0 from the mean arrival (at most 2.5 ns at any corner)
       lies before the window's early bound, so the hold check covers every
       change that the window allows. The scan shift simulation drives
       scan_en inside the window and fails on any change outside it.
     - ``make check-scan-tile check-scan-top`` and
       ``make check-scan-window-reject``, which passes only when changes at
       2 ns and at 25 ns fail.
   * - R39
     - medium
     - Buffers of planned trees under names that the placed-cell count does
       not know fell into synthesized logic, so the count showed repair
       buffers saved where they had only moved.
     - The trees' buffers are named ``scan_tree_*`` and ``reset_tree_*`` and
       counted as causes of their own; a cell counts as synthesized logic
       only where the level's netlist names it, and any other cell of no
       known cause stops the count.
     - ``make count-placed``, seen to stop on a layout with one renamed
       instance.
   * - R40
     - medium
     - Views committed from release 1.3 fail the release run's rebuilt check
       once the port buffers stand at their pins and the scan enable tree is
       planned, since the ports' capacitances and arcs move.
     - Views and the record are renewed on a rehearsal on the working build
       and committed before the release commit.
     - The rebuilt and record checks of the release run.
   * - R41
     - high
     - ``make signoff`` still built release 1.2's layouts against its
       manifest's digests and applied release 1.3's metal change, which
       fails on any new layout.
     - The metal change's steps, configuration and patches retire from main
       (they stay at commit 28b6a2c); ``make signoff`` signs off build/top
       with the top's own configuration, and the metal-only stage is
       qualified again after the release, against release 1.4's manifest.
     - The release run of release 1.4 and the stage's qualification on its
       layouts (run ``eco_qualification``).
   * - R42
     - high
     - The register port's handshake broke across either reset. A core reset
       in the processor's hold after an acknowledge made the clk side carry
       the access out again and hand its acknowledge to the next access; a
       register-port reset in that hold gave the old access a second
       acknowledge; the repeat after a core reset could take the next values
       on the bus; and a register-port reset just after a request could turn
       a read into a write, since clk took the fields from the pins after the
       request had fallen.
     - The reg_clk side takes the fields into registers of its own with the
       request and flips a request phase; clk carries the access out once and
       flips a served phase; both phases sit on the register-port reset, so a
       core reset neither repeats an access nor drops its acknowledge (which
       supersedes R8's cure). The port takes a request only once ``reg_req``
       has been low since the last one.
     - The four cases in the core_reset and reg_reset runs, each failing on
       release 1.4, and a handshake monitor in every run.
   * - R43
     - medium
     - The tile was sized from its synthesized cells, and the scan swap after
       the floorplan widened every flop, so placement started at 65% of the
       rows while the documents gave 57.4%.
     - The floorplan sizes the tile for the scan flops without synthesis's
       buffers, and the floorplan check measures the stitched netlist that
       placement reads.
     - ``make tile-check`` at 57.47%, seen to fail on the netlist before the
       scan swap.
   * - R44
     - high
     - R42's port left logic that no input could make matter, and the top's
       mutants check failed on it: clk copied the field registers, which
       already held still, into registers of its own, so the condition and
       the busy term of that copy changed nothing; the acknowledge
       synchronizer's reset repeated what its input held through the port's
       reset; and the handshake's reset synchronizer on clk released phases
       that stood at 0 with 0 at their inputs.
     - clk reads the field registers at the edge that carries the access out,
       with access_busy as the request's outstanding one edge before. The
       acknowledge synchronizer has no reset, the request synchronizer clears
       only its output stage, and the clk side's phases take the port's reset
       from reg_clk. A take needs the port out of reset, so the arm flag keeps
       a request raised during the reset.
     - The top's mutants check (27 of 30, 18 of 20), and the reg_reset and
       dropped runs' checks of a reset after an access and of ``reg_rdata``
       while ``reg_ack`` is high, seen to fail on broken copies of the port,
       and of the exact clk edge that carries an access out, seen to fail
       against the edge after it.
   * - R45
     - high
     - R44's port took a request that was already high when a register-port
       reset began once the reset had ended, and its take no longer waited
       for the open access. A processor that then dropped ``reg_req`` and
       raised it again got a second take while the first access was still
       open, which flipped the request phase back: an EIGEN write held
       behind a commit was acknowledged and never carried out, and an access
       that did not wait was carried out twice.
     - The arm flag is set only by an edge that sees ``reg_req`` low while
       no access is open. A flag on reg_clk with an asynchronous clear,
       raised_in_reset, keeps the order of a rise of ``reg_req`` and the
       fall of the reset between two edges, and a request raised before the
       reset loses its arm at the first edge in reset.
     - The reg_reset run's requests held across a register-port reset (a
       read of DROPPED while it counts and an EIGEN write behind a commit,
       with ``reg_req`` dropped 0 to 6 edges after the reset ends), which
       fail on R44's port for 1 to 6 edges, and its requests raised again
       one or two edges after their take, which fail on R44's port and on a
       copy whose arm flag is set while an access is open.
   * - R46
     - high
     - R45's port closed the open access at the edge at which its served
       phase came back, whatever ``reg_req`` was, and raised ``reg_ack``
       only if ``reg_req`` was high there. A processor that had dropped
       ``reg_req`` to retry, and held it low at that edge, lost the
       acknowledge. With ``reg_req`` high at the next edge the port never
       acknowledged nor took a request again, and with it still low the
       port armed and carried the raise out as a second access.
     - The access stays open until the edge that raises its ``reg_ack``,
       the first edge that sees ``reg_req`` high once the served phase is
       back. The top takes the change as a metal-only change of release
       1.7's layout, on a NAND2 and an inverter of its spare cells.
     - The reg_reset run's requests raised in a register-port reset,
       dropped 1 to 6 edges after the reset ends and held low for 1 to 7
       edges, for a read and an EIGEN write, which fail on R45's port where
       the low edges hold the served edge.

The schedule at two units was checked with small search models, which found
tables that meet all constraints of the specification, section Tile
schedule. The design review also worked through cases that held, with
estimates of its own: the micro-rotation pair (about 4.8 ns against 6.3 ns usable), the SRAM
read path (about 1.45 ns of slack), the 13-cycle level, the wire delays of the
registered buses, hold on the direction bus at the fast corner, idle power
(about 2% of full load) and quarter-load power (about 28%), the grid's layers
and directions, and the arithmetic bounds (26 bits hold 2.33 x 2^23, real
column norms stay below 2^21, scores fit 22 bits, and the gain constant is
39797).
