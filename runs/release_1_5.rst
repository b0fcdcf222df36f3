Release 1.5
===========

Release 1.5 of Sunflower-PCA is commit 5b0a18c on main. It changes the
register port's RTL, so that neither reset can break its handshake, and lays
both levels out again with the tile sized at 58% of the cells that placement
starts from. The tile is signed off; the top passes every check but the
mutants, where 25 of its 30 drawn mutants are caught against a bar of 26.
The commits after it add this record and the README, which sign-off does
not read. The design review's findings on this release are R42 and R43.

Run
---

``make signoff RELEASE=1`` on a clean clone of 5b0a18c in ``/work`` (so that
the lock was compared), with an empty build folder and an empty home folder,
built both levels from the sources and ran every step, in 29 minutes::

    PASS tile-gds (27 s)
    PASS tile-views (5 s)
    PASS top-gds (44 s)
    PASS top-views (10 s)
    PASS feed-points (5 s)
    PASS signoff-tile (424 s)
    FAIL signoff-top (851 s)
    PASS check-gating (7 s)
    PASS check-xreset (0 s)
    PASS check-scan-tile (14 s)
    PASS check-scan-top (46 s)
    PASS check-scan-window-reject (2 s)
    PASS check-power (264 s)
    PASS check-flat-timing (16 s)
    PASS handoff (6 s)
    FAIL exit-summary (0 s)
    ci: 14 passed, 2 failed

Both levels ran ``signoff run --release`` with their own configurations::

    SIGNOFF PASS rotation_tile: 30 passed; not applicable: frozen, macros, levels, faults
    FAIL  mutants      1 of 2 items passed, 813 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside) [open: ...]
    SIGNOFF FAIL sunflower_pca (not signed off): 31 passed; failed: mutants; not applicable: frozen, faults
    EXIT CRITERIA FAIL: 2 not met or not read   (checkout: commit 5b0a18c6cbd5, tree clean)

The release bars admit no open item, so the mutants check that
signoff/pending lists fails the top; the exit criteria fail on the top's
verdict and on the figures that need both reports. The lock, the committed
views, the record (26 of 26 figures as recorded) and every other check
passed at both levels. A first run on commit 4c025d8, before the pending row,
gave the same verdicts and figures. The hand-off manifest is committed as
``runs/release_1_5_manifest.txt``; its GDS digests equal those of the
working build on which the rehearsal and the figures below ran.

Register port
-------------

The testbench's core_reset and reg_reset runs hold four cases of a reset
around a register access, and a monitor in every run checks each edge of the
handshake. On release 1.4's port (commit da76516) every run stops at its
first access, where ``reg_ack`` stays high at an edge that sees ``reg_req``
low; with the monitor's stop lifted, each case fails for its own reason::

    core reset after the acknowledge:   reg_ack fell while reg_req was still high; reg_ack rose twice for one request
                                        core reset of 15.0 ns in a hold of 3 cycles: register 00 reads 00005555, expected 00000000
    register-port reset in the hold:    register 02 reads 00001111, expected 00002222 (20 ns in a hold of 6 cycles)
    core reset, next values on the bus: register 11 reads 0000dead, expected 00000000
    register-port reset after request:  register 07 reads 0000dead (resets falling 4.6 to 16.6 ns after the edge)

On release 1.5's port all twelve runs pass, in 8.1 s together. The port now
copies address, direction and data into registers of its own at the
``reg_clk`` edge that takes the request, and flips a request phase; clk
carries the access out once, at the second clk edge after its synchronizer
shows the new phase, and flips a served phase, which returns through a
second synchronizer to raise ``reg_ack``. Both phases sit on the
register-port reset on both clocks, so a core reset neither repeats an
access nor drops an acknowledge that is on its way. The crossing check
passes with the port's own registers as the qualified data (10 of 10).

Mutants
-------

The top's draw of 30 has five survivors, one more than its bar allows::

    FAIL  mutants      1 of 2 items passed
        fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)
        note: survivor 19 (all): rtl/sync_2ff.sv:14: u_register_port.u_acknowledge_sync.stage2 is never reset
        note: survivor 30 (all): rtl/register_port.sv:130: u_register_port.access_busy stuck at 0 in '!access_busy', in the logic of u_register_port.take

Mutants 19 and 30 are new with the register port and change no output.
Stage 2 of the acknowledge synchronizer takes stage 1, which the port's
reset holds at 0, at every edge of that reset, and the reset lasts at least
two edges, so it is 0 when the port leaves reset with or without a reset of
its own. Take without its busy term loads the same field values again while
an access is busy, since the fields do not change while a request is
outstanding, and the clear that follows it in the same process wins at the
edge that carries the access out. The check's proofs end at their 20 s CPU
limit (empty logs), and a run with ``patience = 4`` gave the proofs no more
time, so the setting was dropped. Survivors 24, 25 and 32 are release 1.4's
24, 25 and 31 (the tiles' direction ports and the drain arbiter's ready),
which no input reaches under the interface's rules. No test can catch the
five, and the design and the draw stay as they are, so the top is not
signed off. Control: 16 of 20 (survivors 93, 102, 105, 108). The tile: 29 of
30 and 18 of 20.

Layout
------

The tile is sized for the scan-swapped netlist without synthesis's 327
buffers, 261,145 um2, which gives 695.52 um and 57.47% of the rows; the
floorplan check reads the stitched netlist (``make tile-check``) and fails on
the netlist before the scan swap (0 of 2,329 scan flops, 50.03%). Up to
release 1.4 the tile was sized from its synthesized cells alone, 655.20 um
square, so placement started at 65% of its rows, and the die was 1,900.80 x
1,833.30 um (3,484,737 um2). The top keeps its 489.92 um west column, so the
die is 1,982.40 x 1,931.58 um. The layout reached its form in these steps,
each judged at placement or global route:

- The top's placement stopped on the grid's check: a row's top edge lay
  0.42 um below the keep-out, and the grid could not reach its upper rail
  (PSM-0069 on VSS). Rows within 1 um of the keep-out are now cut as the
  rows under it are.
- The spare stage stopped on its reach: the tile's clusters stood at release
  1.4's fixed places, and a cell lay 381.5 um from one. The clusters now
  stand at the middles of the core's quarters, and the reach is half the
  core's side (340 um, farthest 334.6 um). The top's clusters that follow the
  east and north edges moved with the die; the cells at the east edge and
  between the drain buffers lie up to 490 um from the one that serves both,
  and the top's reach is 500 um (farthest 492.2 um). Up to release 1.4 the
  reaches were 320 um in the tile and 480 um in the top.
- The trial global route overflowed 10 gcell edges at the mouth of the
  channel between the northern tiles, where the drain arbiter's cells were
  packed up to the crossing (28 of the 34 cells in its first 14.4 um).
  Starting the arbiter's region a quarter tile further north moved the
  congestion up the channel, to 115 edges, and was dropped. The crossing's
  blockage now reaches 14.4 um into the channel, which left 3 edges at the
  new edge of the cells, and a site of padding on each side of the arbiter's
  cells spread them: no overflow.
- The 280 diodes beside the gates that the tiles drive are gone, since the
  tile's abstract carries antenna figures. The router's antenna repair after
  detailed routing cured 113 violations, and the stricter antenna deck finds
  no marker at either level.
- A hold margin of 0.08 ns in the top's ECO round took 625 hold buffers
  instead of 108; the round keeps 0.05 ns.

For the chip
------------

Against release 1.4, the release changes these for chip integration:

- The tile is 695.52 um square (655.20 um), and its pins keep their
  distances from its north-east corner. The top is 1,982.40 by 1,931.58 um
  (1,900.80 by 1,833.30 um), keeps its 489.92 um west column and moves the
  channels, memories and spare clusters with the array. The outline, the
  keep-out, the pins, the supply straps and the feed points all moved.
- The register port's inputs set up to ``reg_clk`` in the timing models,
  ``reg_ack`` comes from one ``reg_clk`` flop, and ``reg_rst_n`` is released
  on both clocks while ``rst_n`` is released on ``clk`` alone.
- The top places no diode beside the gates that a tile drives.
- The metal-only stage's qualification patches were written for release
  1.4's layouts and do not fit the new ones.

The top's static drop fell from 0.490% (VDD) and 0.571% (VSS) to 0.272% and
0.281%.

Figures
-------

======================================  ==========  ==========  ============  ============
Figure                                  Tile, 1.4   Tile, 1.5   Top, 1.4      Top, 1.5
======================================  ==========  ==========  ============  ============
setup slack, slow corner                +0.452 ns   +0.519 ns   +0.951 ns     +0.996 ns
hold slack, fast corner                 +0.072 ns   +0.093 ns   +0.070 ns     +0.054 ns
shift mode setup, slow corner           +13.69 ns   +13.89 ns   +15.26 ns     +15.36 ns
power, full load, slow corner           19.13 mW    19.41 mW    86.25 mW      87.55 mW
static drop at the feed points          0.111%      0.090%      0.571%        0.281%
outline                                 429,287     483,748     3,484,737     3,829,164 um2
starting utilization                    65%         57.47%
repair buffers                          1,116       1,125       3,436         3,130
planned tree buffers                    370         370         956           959
hold buffers                            22          12          466           337
clock tree buffers and inverters        489         469         760           801
tie cells                               279         280         498           510
placed cells                            16,260      16,250      20,769        20,054
synthesized cells                       13,998      13,998      15,301        15,002
wire length                             618,248 um  652,080 um  1,772,376 um  1,811,600 um
======================================  ==========  ==========  ============  ============

The design places 85,054 cells (release 1.4: 85,809). Standard-cell power at
the slow corner from the bench's runs on the final netlists is 87.394 mW at
full load (85.990 mW), the top's own cells 9.428 mW (9.252 mW), a tile 19.49
mW, 29.896 mW at quarter load (34.2%) and 9.858 mW idle (11.3%). The larger
tile's longer wires cost most of the rise. Flat timing over both levels:
setup +0.435 ns (u_tile0 g_micro[0].x_q[3] to g_micro[1].y_q[25]), hold
+0.060 ns (``reg_addr[4]`` to the port's field_address[4]), the clock's mean
arrival 2.173 ns at the port registers and 2.174 to 2.175 ns in the tiles
(slow).

The worst paths at sign-off: tile setup g_micro[3].y_q[1] to g_micro[4].y_q[23],
hold smp_data_q[13] to u_drain.g_entry[3].value[10]; top setup ``sco_tready``
to the score FIFO's occupied flag, hold g_current[2].entries[193] to
g_current[3].entries[201] (a scan-adjacent pair of the current set), then
the new field registers' address inputs at +0.056 ns. The top's hold
buffers by tree: 149 on the pixel input's write data, 86 on the factor
drain's write data, 36 on the current set (``make trace-repair``).

Layout checks (``make layout-checks``, 8 minutes): the stricter antenna deck
0 markers at both levels; density without fill fails as expected (top 29.66%
Activ, 24.32% Metal1, against 35%). The kit's whole deck on the merged top
and LVS of the merged GDS as one layout were not run on these layouts.

Not run or not met
------------------

- The top's mutants check (above); the top is not signed off, and the exit
  criteria fail on it.
- The top's hold margin fell from +0.070 to +0.054 ns and the flat hold rose
  only to +0.060 ns, at paths that the ECO round's 0.05 ns margin leaves
  alone; standard-cell power rose by 1.6%.
- The metal-only stage was not qualified on these layouts; its patches name
  release 1.4's nets (run ``eco_qualification``).
- The fold's proofs against release 1.3 apply to commit d0694dc; the register
  port has changed since.
