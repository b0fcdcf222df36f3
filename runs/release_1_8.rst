Release 1.8
===========

Release 1.8 of Sunflower-PCA is commit 1cd87af on main. It mends the
register port's acknowledge for a retry whose ``reg_req`` is low at the edge
that serves the access, and makes the change in metal on release 1.7's top.
Both levels are signed off, and the exit criteria are met. The commit after
it adds this record, its manifest and the table's row, which sign-off does
not read. The design review's finding on this release is R46.

Run
---

``make signoff RELEASE=1`` on a clean clone of commit 1cd87af in
``/work`` (so that the lock was compared), with an empty build folder and an
empty home folder, built both levels from the sources and ran every step, in
66 minutes, with CI running beside it for the first 18::

    PASS tile-gds (68 s)
    PASS tile-views (12 s)
    PASS top-gds (244 s)
    PASS top-views (22 s)
    PASS feed-points (13 s)
    PASS signoff-tile (1115 s)
    PASS signoff-top (1819 s)
    PASS check-gating (12 s)
    PASS check-xreset (0 s)
    PASS check-scan-tile (40 s)
    PASS check-scan-top (87 s)
    PASS check-scan-window-reject (4 s)
    PASS check-power (453 s)
    PASS check-flat-timing (30 s)
    PASS handoff (22 s)
    PASS exit-summary (3 s)
    ci: 16 passed, 0 failed

Both levels ran ``signoff run --release`` with their own configurations::

    SIGNOFF PASS rotation_tile: 30 passed; not applicable: frozen, macros, levels, faults
    SIGNOFF PASS sunflower_pca: 33 passed; not applicable: faults
    EXIT CRITERIA PASS   (checkout: commit 1cd87af80888, tree clean)

The top's step ``top-gds`` built release 1.7's layout from commit 3a377eb,
whose GDS matched release 1.7's manifest (9916b575), and made the metal
change on it. The lock, the committed views, the frozen layers and the
record (26 of 26 figures as recorded, written with ``--record`` on a
rehearsal on the working build) passed. DRC ran the kit's deck without its
extra rules (590 rules) at both levels in the release run, and with them
(862 rules) in the rehearsal; neither found anything. The hand-off manifest
is committed as ``runs/release_1_8_manifest.txt``. Its GDS digests equal
those of the working build, the top's abstract equals release 1.7's
(f0aba8fb), and the tile's GDS equals releases 1.5 to 1.7's (06ac78cb). CI
(``make ci``) passed on a clean clone of 1cd87af with an empty home folder,
12 steps in 18 minutes beside the release run.

Cause
-----

Release 1.7's open flag closed at the reg_clk edge at which the served
phase came back, whatever ``reg_req`` was, and ``reg_ack`` rose only if
``reg_req`` was high at that edge. Take a processor that is not reset, raises
a request during a register-port reset and, still waiting for ``reg_ack``,
drops ``reg_req`` and raises it again, as the interface's section Resets asks
of it. The port takes the request at the first edge after the reset (edge
5 in the testbench's count, where the reset ends at edge 4), and the served
phase is back at edge 9. If ``reg_req`` is low at edge 9 the acknowledge is
lost. With ``reg_req`` high at edge 10, no access is open and the port is not
armed, so it never acknowledges nor takes a request again. With ``reg_req``
still low at edge 10, the port arms, takes the raise as a new access and
carries the access out a second time. Release 1.7's own retry cases raised
``reg_req`` again before the served edge, so they did not meet this.

The new testbench cases show both on release 1.7's port (commit 689e0aa)::

    read of DROPPED raised in a register-port reset and taken at edge 5, with reg_req low at edges 6 to 9 unless reg_ack rises first: no reg_ack by edge 26, 17 edges after the raise after edge 9
    ... low at edges 9 to 10 ...: reg_rdata changed from 0000081f to 0000082f at edge 13, after the access was carried out, so it was carried out again
    ... low at edges 9 to 10 ...: reg_ack rose at edge 15, expected at edge 11, the first edge with reg_req high from the served edge on
    write of entry 0x16 ... low at edges 9 to 10 ..., entry after reg_ack: register 16 reads 00002c1b, expected 0000d3e4

Mend
----

Commit 9fd0d0c keeps the access open until the edge that raises its
``reg_ack``::

    port_open <= port_take | (port_open & !(served & reg_req));

``reg_ack`` then rises at the first edge that sees ``reg_req`` high once the
access is served, however many edges before it see ``reg_req`` low, and the
arm flag, which needs ``!port_open``, stays clear until then, so the raise is
never taken. A register-port reset still clears the flag and with it an owed
acknowledge. The arm flag, raised_in_reset and the handshake of the
interface's sections Handshake, Resets and Where requests meet are otherwise
as in release 1.7. The interface's row for a raise before ``reg_ack`` now
gives the edge at which ``reg_ack`` rises.

Testbench
---------

The reg_reset run gains one group of cases (commit 59e8b6a), written from the
interface. A request raised 5 ns into a register-port reset, with
``reg_req`` low before it, is taken at edge 5. The processor drops
``reg_req`` 1 to 6 edges after the reset ends, keeps it low for 1 to 7 edges
and raises it again with other data, for a read of DROPPED while single-beat
frames keep the count moving and for a write of EIGEN entry 0x16, 84 cases
in all. Each case checks that ``reg_ack`` rises at the first edge that sees
``reg_req`` high from the served edge on (edge 9, or edge 10 if a
synchronizer resolves a cycle late), within 8 reg_clk cycles of the raise,
that ``reg_rdata`` keeps the one carried-out value from the served edge to 8
edges after ``reg_ack``, that the read returns the count at an edge between
the take and the served edge, and that the write lands once with the first
data. A case that gets no ``reg_ack`` within two access bounds of the raise
fails, and the run goes on.

On release 1.7's port 44 of the 84 cases fail, every case whose low edges
hold edge 9: 8 hang (``reg_req`` low up to edge 9 alone) and 36 are carried
out twice. All pass on the mended port. The reg_reset run takes about 3 s
alone, and the bench's sixteen items about 20 s.

These cases have limits. In simulation the served phase is always back at
edge 9, so the return at edge 10 is accepted but never met. The drops and
raises come 1 ns after an edge and the raise 5 ns into a reset of fixed
length. The write never waits for a commit. A second carry-out shows only
because DROPPED moves and the retried write carries other data.

Mutants
-------

The top's draw (signoff's own seed) catches 27 of 30 and 18 of 20 in
control, with the survivors of releases 1.6 and 1.7 (in the tiles'
direction ports and the drain arbiter) and none in the register port. One
mutant of the drain buffer's read enable was set aside by sign-off and two
were proved equivalent. No draw with another seed was
run.

Layout
------

The change is one gate on reg_clk: the open flag's next state takes
``served & reg_req`` where it took ``served``. In release 1.7's netlist
that flag loads from an o21ai, ``u_register_port._4967_``, with
``!port_open`` on A1, ``served`` on A2 and ``!take`` on B1, so the spare
cells carry the change, and the top keeps release 1.7's cells, pins and
grid. The patch ``eco/sunflower_pca_open_until_ack.patch`` takes a NAND2
and an inverter of spare cluster c0, about 250 um from the register port,
and moves A2 to their output. The register port's spare flops, all on
``clk``, were not needed.

``make top-gds`` builds release 1.7's top again from its commit under
``build/base`` (``make top-base``), and the metal-only stage holds its GDS to
``runs/release_1_7_manifest.txt`` before it applies the patch. In the
working build and in the release run the base's GDS matched (9916b575), and
the stage reported::

    spares taken: 2
      spare_c0_nand0 (nand)
      spare_c0_inv0 (inv)
    nets with changed pins, routed again: 6
    worst slack (ns)            base    change       eco
    setup, slow                0.991    +0.000     0.991
    hold, slow                 0.222    -0.000     0.222
    setup, fast                2.362    +0.000     2.362
    hold, fast                 0.062    -0.000     0.062
    cells, pins, grid and outline: unchanged
    nets whose wiring changed: 7 of 19953
    layers touched: Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4

The picture ``doc/images/sunflower_pca_metal_change.png`` shows the rewired
nets, which run about 210 um north from the register port to the cluster.

The top's sign-off configuration freezes release 1.7's layout and proves the
change::

    frozen    ports, pins, outline, base_layers: 0 changes; layer/TopVia1, TopMetal1, TopVia2, TopMetal2: 0 changes
    equiv     4222 of 4222 registers' next states proved equal to the synthesised netlist
    equiv     102 of 102 outputs proved equal to the synthesised netlist
    figures   cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0, nets_rerouted 7

The changed path is on reg_clk, whose period is 20 ns, and the worst slacks
of the top stay those of release 1.7. A timing report of the hand-off
netlist on its slow-corner SPEF, with the hand-off's func constraints in
OpenROAD (not a sign-off check), gives the new path from ``reg_req``'s
8 ns input delay through the spare NAND2 and inverter to the open flag::

    0.217    8.823 ^ input2606/X (sg13g2_buf_2)
    0.153    8.976 v spare_c0_nand0/Y (sg13g2_nand2_1)
    0.248    9.224 ^ spare_c0_inv0/Y (sg13g2_inv_1)
    0.157    9.381 v u_register_port._4967_/Y (sg13g2_o21ai_1)
            10.572   slack (MET)

``make layout-checks`` on the working build's GDS, which is the release's, found no marker of the stricter antenna
deck at either level, and the density rules fail on every metal layer
without fill, with the same figures as in release 1.7.

For the chip
------------

Against release 1.7, the top's abstract is the same file, and its pins,
outline, keep-out, memories, supply straps and feed points are unchanged.
The timing models differ from release 1.7's by a few picoseconds, from the
new extraction. The tile is unchanged (GDS digest 06ac78cb, as in releases
1.5 to 1.7).

Figures
-------

The layout is release 1.7's but for seven nets, so every layout figure
equals or is within a few picoseconds of run ``release_1_7``'s.

======================================  ============  ============
Figure                                  Top, 1.7      Top, 1.8
======================================  ============  ============
setup slack, slow corner                +1.041 ns     +1.041 ns
hold slack, fast corner                 +0.060 ns     +0.060 ns
shift mode setup, slow corner           +15.27 ns     +15.27 ns
power, full load, slow corner           87.56 mW      87.56 mW
static drop at the feed points          0.444%        0.444%
placed cells                            19,631        19,631
free spare cells                        430           428
synthesized cells                       13,928        13,913
wire length                             1,734,561 um  1,735,222 um
mutants caught, draw of 30              27            27
mutants caught, control draw of 20      18            18
======================================  ============  ============

The synthesized count is that of a new synthesis of the RTL, which sign-off
proves the layout against; the layout keeps release 1.7's netlist. The
design places 84,631 cells, as in release 1.7. Standard-cell power at full
load is 87.400 mW (quarter load 34.1%, idle 11.1%), 93.33% of the design's
flops stand behind clock gates, and flat timing over both levels gives
setup +0.435 ns and hold +0.061 ns, all as in release 1.7.

Not done or not met
-------------------

- The top's repair and planned-tree buffers, 3,712 and 954, make 4,666
  against the 4,392 that the repair target allows, and the tile's 1,495
  against 1,486, as in release 1.7.
- LVS of the merged GDS as one layout and the kit's whole deck on the merged
  top were not run.
- The metal-only stage's patches that it must refuse were not run on
  release 1.7's layout, and its cure of an antenna by a spare diode has
  never been exercised. The fold's proofs were not run again.
- A build of the top needs the repository's history, for ``git archive`` of
  commit 3a377eb.
- CI's top lane places a new synthesis of the RTL, which is not the
  release's placement.
- The order of a rise of ``reg_req`` and a fall of the register-port reset
  is kept by an asynchronous clear from a functional input, whose removal
  slack is +0.095 ns at the fast corner, as in release 1.7.
- runs/signoff.csv holds the top's figures of a rehearsal on the working
  build, written with ``--record``.
- No probe draw of mutants with other seeds was run.
