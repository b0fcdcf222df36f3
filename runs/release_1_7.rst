Release 1.7
===========

Release 1.7 of Sunflower-PCA is commit 3a377eb on main. It mends the
register port's take across a register-port reset and lays the top out
again. Both levels are signed off,
and the exit criteria are met. The commit after it adds this record, its
manifest and the table's row, which sign-off does not read. The design
review's finding on this release is R45.

Run
---

``make signoff RELEASE=1`` on a clean clone of commit 3a377eb in
``/work`` (so that the lock was compared), with an empty build folder and an
empty home folder, built both levels from the sources and ran every step, in
24 minutes::

    PASS tile-gds (23 s)
    PASS tile-views (4 s)
    PASS top-gds (33 s)
    PASS top-views (8 s)
    PASS feed-points (4 s)
    PASS signoff-tile (406 s)
    PASS signoff-top (700 s)
    PASS check-gating (6 s)
    PASS check-xreset (0 s)
    PASS check-scan-tile (10 s)
    PASS check-scan-top (25 s)
    PASS check-scan-window-reject (1 s)
    PASS check-power (177 s)
    PASS check-flat-timing (10 s)
    PASS handoff (4 s)
    PASS exit-summary (1 s)
    ci: 16 passed, 0 failed

Both levels ran ``signoff run --release`` with their own configurations::

    SIGNOFF PASS rotation_tile: 30 passed; not applicable: frozen, macros, levels, faults
    SIGNOFF PASS sunflower_pca: 32 passed; not applicable: frozen, faults
    EXIT CRITERIA PASS   (checkout: commit 3a377ebdb72c, tree clean)

The lock, the committed views and the record (26 of 26 figures as recorded,
written with ``--record`` on a rehearsal on the working build) passed. The
release run's DRC ran the kit's deck without its extra rules (590 rules) at
both levels, and the rehearsal ran it with them (862 rules); neither found
anything. The hand-off manifest is committed as
``runs/release_1_7_manifest.txt``. Its GDS digests equal those of the
working build, and the tile's equals releases 1.5 and 1.6's (06ac78cb). CI
(``make ci``) passed on a clean clone of b40f8e7 with an empty home folder,
12 steps in 9 minutes.

Cause
-----

Release 1.6's arm flag had no reset, and only a take cleared it. A request
raised just after a reg_clk edge, with ``reg_rst_n`` falling before the next
one, stayed armed through the reset and was taken at the first edge after
it, although the interface says that a request that was high when the reset
began is not taken until ``reg_req`` has been low. Release 1.6 had also
dropped from the take the wait for the open access (``!port_open`` and the
served phase), so a processor that then dropped ``reg_req`` and raised it
again, as the interface's section Resets asks, got a second take while the
first access was open. That take flipped the request phase back, so clk saw
both phases equal. An EIGEN write held behind a commit was acknowledged and
never carried out, and an access that did not wait was carried out twice,
with ``reg_ack`` rising one edge after the second take.

The new testbench cases show both on release 1.6's port (commit 5dcb092),
here for a drop one edge after the reset ends::

    read of 44 held across a register-port reset, dropped 1 edges after it ended: reg_rdata changed from 00000005 to 00000063 at edge 7, before the access was taken
    write of 14 held across a register-port reset, dropped 1 edges after it ended: reg_ack rose at edge 9 for a raise after edge 7, expected from edge 12 to 5007
    write of 14 ... STATUS after reg_ack: register 41 reads 00000005, expected 00000004
    write of 14 ... entry after reg_ack: register 14 reads 00001901, expected 0000ef97

With the drop five or six edges after the reset, the handshake monitor also
reports ``reg_ack rose for a request held high across the register-port
reset``.

Mend
----

Commit 5ee5b4a changes the port's reg_clk side and keeps the handshake of
the interface's sections Handshake, Resets and Where requests meet:

- The arm flag is set only by an edge that sees ``reg_req`` low while no
  access is open. A raise that comes before the acknowledge of an open
  access is not taken, and ``reg_ack`` rises for it when that access is
  done, so the access is carried out once with the inputs of its take.
- A rise of ``reg_req`` and a fall of the reset between the same two
  reg_clk edges look the same at every edge, whichever came first. A new
  flag on reg_clk, raised_in_reset, is set by an edge that sees ``reg_req``
  low and is cleared at once, through its asynchronous clear, while
  ``reg_req`` is high and the port is out of reset. At the first edge in
  reset, a request raised before the reset finds it clear and loses its
  arm, and one raised in the reset keeps it and is taken at the first edge
  after the reset, as before. ``test_mode`` holds the clear off, as it holds
  the resets.

The interface now states the rule by the order of the rise and the fall,
and when the two come together either order may be taken. The first form
of the clear had no ``test_mode`` term. The scan shift check drives the
functional inputs unknown, which would then have reached the flag's clear,
so the term was added before any layout run, and the top's scan shift check
passes on the new netlist.

Sign-off times the clear's recovery and removal against reg_clk, from
``reg_req``'s input delay and from the synchronized reset. The removal from
``reg_req`` is the top's thinnest removal::

    slack removal/func/fast_1p32V_m40C 0.094506 ns (at least 0), reg_req to u_register_port.raised_in_reset$_DFFE_PP0P_/RESET_B
    slack removal/func/slow_1p08V_125C 0.31988 ns (at least 0), reg_req to u_register_port.raised_in_reset$_DFFE_PP0P_/RESET_B

Testbench
---------

The reg_reset run gains two groups of cases (commit db9fbdd), written from
the interface's sections Handshake, Resets and Where requests meet:

- A request raised 1 ns after a reg_clk edge, with ``reg_rst_n`` falling
  10 ns after it and rising just after the second edge, is held through the
  reset. The processor drops ``reg_req`` 0 to 6 edges after the edge that
  ends the reset and raises it again two edges later. A read of DROPPED,
  while single-beat frames keep the count moving, must be acknowledged 5 or
  6 edges after the raise, return the count at an edge between the raise
  and ``reg_ack``, leave ``reg_rdata`` unchanged before the take and for 8
  edges after the access. An EIGEN write behind a pending commit must wait
  for the commit, after which STATUS reads 0x4 and the entry the written
  value.
- A request raised 5 ns into a register-port reset is taken at the first
  edge after it. The processor drops ``reg_req`` one or two edges after the
  take and raises it again, with other write data, before ``reg_ack``. The
  read must return the count of the first take's carry-out, and the write
  must land once with the first take's data.

On release 1.6's port every case with a drop 1 to 6 edges after the reset
fails, and so do the raised-again cases. With the drop at the edge that ends
the reset, release 1.6 passes too, since the port sees ``reg_req`` low at
the edge where it would have taken the held request. On a copy of the
mended port whose arm flag is set by a low ``reg_req`` while an access is
open, only the raised-again cases fail::

    request raised again 1 edges after its take, read of DROPPED: DROPPED reads 00000202, not the count at any edge from 79569 (01f4) to 79576 (01fb)
    request raised again 1 edges after its take, entry after reg_ack: register 15 reads 000029d1, expected 00003c5a

The reg_reset run's watchdog goes from 40 to 56 blocks for the added
200 us of simulated time. The bench's sixteen items take about 20 s.

The checks have limits that are listed here. A write carried out twice with
the same value cannot be seen at the ports, so a second carry-out shows only
for reads and for writes of other data. The raised-again read's window is
about 3 ns wide in simulation, which suits the simulation without delays
that the bench runs.

Mutants
-------

The top's draw (signoff's own seed) catches 27 of 30 and 18 of 20 in
control, with the survivors of release 1.6 (in the tiles' direction ports
and the drain arbiter) and none in the register port::

    PASS  mutants      2 of 2 items passed
        survivor 25 (all): rtl/direction_port.sv:113: u_tile3.u_direction.slot[2] stuck at 1 in 'STORE_ROW[UNITS][slot]'
        survivor 26 (all): rtl/direction_port.sv:173: u_tile1.u_direction.dir_out_valid is never reset
        survivor 32 (all): bit 1 of the value after 'if (eligible[candidate] & !granted) begin' stuck at 1 in 'or', in the logic of u_tile0.u_drain.drn_ready
        survivor 92 (control): rtl/direction_port.sv:173: u_tile1.u_direction.out_enable_q stuck at 1
        survivor 103 (control): rtl/direction_port.sv:90: 'in_valid_q[s] && STORE_ROW[UNITS][slot_next][s] == 4'(r)' stuck at 0

No draw with another seed was run for this release.

Layout
------

The change needs a new flop on reg_clk with an asynchronous clear, and three
gates. The top's spare flops cannot carry it. All 56 of them hang on their
clusters' clock gates on ``clk``'s root net and sit in ``clk`` scan chains,
and a metal change adds no clock buffer and moves no flop to another clock's
tree or chain. The metal-only stage is also not qualified on release 1.6's
layouts. So the top is laid out again once, with the tile unchanged
(GDS digest 06ac78cb, as in releases 1.5 and 1.6).

The first run of the new netlist stopped at global route::

    [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
    violation type: Vertical congestion
        srcs: net:_1987_ net:_2355_ net:_2356_ net:net2719 net:net2754 net:net2810 net:net4611 net:reset_tree_0_1_145_net net:scan_tree_1_267_net net:u_factor_drain._0306_ net:u_factor_drain._0333_
        comment: capacity:10 usage:11 congestion:1
        bbox = (1252.8000, 828.0000) - (1260.0000, 835.2000) on Layer -

The gcell lies at the west edge of ``u_tile3``, just north of the crossing
of the channels, and the tile covers half of it, so its Metal4 holds 10
tracks. Four of the eleven nets through it are the drain arbiter's own,
which stands in that channel (120 of its cells between 770 and 900 um), and
the rest reach the tiles' pins on that edge. The placement pads each of the
arbiter's cells by two sites on each side in place of one (commit 7d658a3),
which spreads it further north. Global route then ends with no overflow
(tightest area 112% of what detailed routing can fill, as in release 1.6),
with +0.448 ns of setup slack on the global routes (release 1.6: +0.360 ns),
and detailed routing ends with no violation. The clock tree is of buffers,
as in release 1.6, with a port skew of 0.093 ns and a worst clock slew of
103.2 ps.

The top's repair grew. After the clock tree the worst setup slack on the
global routes was +0.057 ns at ``u_projector.accumulator[0][36]`` (release
1.6: +0.187 ns at the projector's multiplier), and the repair on the global
routes added 305 cells, 164 of them on the projector's gates, against 31 in
release 1.6. Hold repair added 600 buffers (532), 256 of them on the pixel
input's phase sums and means and 111 on its write data, where release 1.6
had put 192 on the pixel data inputs. Both follow the new clock tree's
arrivals at those registers, which were not traced further.

The floorplan check passes. 236 of the top's 239 port buffers stand within
44.2 um of their pins, and the three pixel handshake ports' stand 64.2 to
74.8 um off, inside the check's exception for them, as in release 1.5.
``pix_tready`` now leaves 3.55 ns after ``clk`` at the slow corner (2.71 ns
in release 1.6). ``make layout-checks`` on the working build's GDS, which
is the release's, found no marker of the stricter antenna deck at either
level, and the density rules fail on every metal layer without fill (merged
top: Activ 29.69%, Metal1 24.34%, Metal2 to Metal5 9.59% to 12.45%,
TopMetal1 9.72%).

For the chip
------------

Against release 1.6, the release changes these for chip integration:

- The top's outline, keep-out, memories, supply straps and feed points are
  unchanged. Its pins keep their edges and spans, but 200 of the 260 moved
  along their edges with the new placement, so the chip must take the new
  abstract.
- ``pix_tready``'s clock to output at the slow corner is 3.55 ns, and
  ``clk``'s mean arrival at the top's port registers is 2.128 ns (1.975 ns).
- The tile is unchanged.

Figures
-------

The tile's layout is that of release 1.6, so only the top's figures change.

======================================  ============  ============
Figure                                  Top, 1.6      Top, 1.7
======================================  ============  ============
setup slack, slow corner                +0.981 ns     +1.041 ns
hold slack, fast corner                 +0.061 ns     +0.060 ns
shift mode setup, slow corner           +15.03 ns     +15.27 ns
power, full load, slow corner           87.62 mW      87.56 mW
static drop at the feed points          0.456%        0.444%
repair buffers                          3,418         3,712
planned tree buffers                    954           954
hold buffers                            532           600
clock tree buffers and inverters        780           795
tie cells                               501           499
placed cells                            19,370        19,631
synthesized cells                       13,985        13,928
wire length                             1,740,448 um  1,734,561 um
endpoints under the clock bounds        4,344         4,344
mutants caught, draw of 30              27            27
mutants caught, control draw of 20      18            18
======================================  ============  ============

The design places 84,631 cells (84,370). Standard-cell power at the slow
corner from the bench's runs on the final netlists is 87.400 mW at full load
(87.458 mW), the top's own cells 9.434 mW (9.492 mW), 29.796 mW at quarter
load (34.1%) and 9.714 mW idle (11.1%). 93.33% of the design's flops stand
behind clock gates, 95.40% of the top's. Flat timing over both levels:
setup +0.435 ns (``u_tile3`` g_micro[0].x_q[3] to g_micro[1].y_q[25], as
the tile alone), hold +0.061 ns, the clock's mean arrival 2.195 ns at the
port registers and 2.136 to 2.193 ns in the tiles (slow). The top's worst
setup path runs from ``sco_tready`` to ``u_score_fifo.output_score[2]``
(+1.041 ns) and its thinnest hold from ``reg_wdata[7]`` to
``u_register_port.field_data[7]`` (+0.060 ns). Its static drop is worst at
``clkbuf_leaf_1_clk`` in the channel between the tile columns, just north of
the crossing (0.443% on VDD, 0.444% on VSS).

Not done or not met
-------------------

- The top's repair and planned-tree buffers, 3,712 and 954, make 4,666
  against the 4,392 that the repair target allows (4,372 in release 1.6).
- The tile's repair and planned-tree buffers make 1,495 against 1,486, as
  in releases 1.5 and 1.6.
- LVS of the merged GDS as one layout and the kit's whole deck on the merged
  top were not run.
- The metal-only stage was not qualified on these layouts, and the fold's
  proofs were not run again.
- The order of a rise of ``reg_req`` and a fall of the register-port reset
  is kept by an asynchronous clear from a functional input, whose removal
  slack is +0.095 ns at the fast corner. Scan does not test the clear, and
  the bench covers the order in simulation only, where no flop goes
  metastable.
- No probe draw of mutants with other seeds was run.
