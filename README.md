# Sunflower-PCA

Sunflower-PCA is the principal-component projection engine of a hyperspectral
satellite payload. It takes 64-pixel blocks of 16-band spectra on a 64-bit
AXI4-Stream, removes each band's block mean, projects every centered pixel
onto four eigenvectors loaded over a register port, and updates the block's
16x16 upper-triangular factor by CORDIC Givens rotations. Scores and the
factor leave on two 32-bit AXI4-Streams. The block is hardened on IHP SG13G2
at 133 MHz as the top level `sunflower_pca`, which holds four instances of one
hardened partition, `rotation_tile`, and four SRAMs.

<img src="doc/images/sunflower_pca_routed.png" width="320" alt="Routed top level">

*The routed top of release 1.7, which release 1.8 keeps apart from seven
nets rewired in metal, 1,982.40 x 1,931.58 um, with the four 695.52 um tiles
in the south-east, the two block buffers standing at the west edge and the
drain buffers beside the process monitor's keep-out (drawn on the working
build, run `release_1_7`).*

**Status: release 1.8, both levels signed off.** Release 1.8 is commit
1cd87af. Its register port keeps an access open until the edge that raises
its `reg_ack`, so a processor that drops `reg_req` to retry and holds it low
at the edge that serves the access still gets its one acknowledge, and the
access is carried out once (interface, section Where requests meet;
specification, section Resets). The top is release 1.7's layout with that
change made in metal on two spare cells: its cells, pins, abstract and grid
are unchanged, and the tile's layout is unchanged.

## Closed and open

Closed: on commit 1cd87af, `make signoff RELEASE=1` from a clean clone, in
66 minutes with CI running beside it, built both levels from the sources
(release 1.7's top from its own commit, then the metal change), with the
lock compared and the committed views equal to the rebuilt ones, and gave
SIGNOFF PASS for `rotation_tile` and `sunflower_pca` under the release
bars, every own check passed and the exit criteria met (run
`release_1_8`). signoff/pending is empty. The top's sign-off proves the
changed layout equal to a new synthesis of the RTL and finds release 1.7's
ports, pins, outline and base layers unchanged. Its mutants check catches
27 of its 30 drawn mutants and 18 of 20 in control, with no survivor in the
register port. The testbench runs a request raised in a register-port reset
and raised again after a drop of 1 to 7 edges that starts 1 to 6 edges
after the reset, for a read and an EIGEN write, which fails on release
1.7's port wherever the low edges hold the edge that serves the access. It
also runs a request held across a register-port reset and dropped 0 to 6
edges after it, checks that a register-port reset carries nothing out
again, that an access is carried out at exactly the clk edge that the
interface gives, and that `reg_rdata` holds while `reg_ack` is high, each
seen to fail on a bad input. CI (`make ci`) took 16 minutes on a clean
clone of commit 37b78aa, in three lanes, with an empty home folder (12
passed, 0 failed).

Scripts and patches that the current layouts do not use stay in the tree,
outside `make signoff` and CI, and run at the commits where they were made:
the metal-only stage's qualification on release 1.4's layouts (`flow/eco.mk`,
`eco/*_qualify.patch`, `eco/*_reject_*.patch`, `signoff/*_eco.toml`) at
commit 9b11d04, and the fold's proofs against release 1.3 (`flow/fold.mk`)
at commit d0694dc. Releases 1.7 (3a377eb), 1.6 (30147e8), 1.5 (5b0a18c),
1.4 (d0694dc), 1.3 (28b6a2c) and 1.2 (eefdb8b) stay buildable from their
commits with a fresh `build/` and `make signoff RELEASE=1` (runs
`release_1_7`, `release_1_6`, `release_1_5`, `release_1_4`,
`release_1_3`, `release_1_2`). Release 1.7's top is built again from its
commit in every build of release 1.8, where its GDS matched release 1.7's
manifest. Their lock checks report the bench and
limits that came later. Release 1.5 was built again from its commit on this
machine, and the others were not built again after their release runs.

Open, each written up in its run record:

- The design places 84,631 cells (16,250 a tile and 19,631 in the top, 1,326
  of them spare cells, 2 of which release 1.8's change uses) against the about 80,000 placed cells of the
  requirements (specification, section Sizing).
- The top's repair and planned-tree buffers number 4,666 (3,712 and 954)
  against the 4,392 that the repair target allows. The repair on the global
  routes after the clock tree added 305 of them, against 31 in release 1.6,
  most on the projector's multiplier, whose worst slack after the tree was
  +0.057 ns against +0.187 ns (run `release_1_7`, whose layout release 1.8
  keeps).
- The tile's repair and planned-tree buffers number 1,495 (1,125 and 370)
  against the 1,486 that the repair target allows (runs `release_1_5` to
  `release_1_8`).
- Every repair, tree and hold count moves with small changes of the
  netlist: the top's new run needed two sites of padding beside the drain
  arbiter's cells, after one gcell edge at the crossing of the channels ended
  one track over at global route, and it takes 600 hold buffers, most on the
  pixel input's phase sums, means and write data (run `release_1_7`).
- The three pixel handshake ports' buffers stand 64.2 to 74.8 um from their
  pins again, inside the floorplan check's exception, and `pix_tready` now
  leaves 3.55 ns after `clk` at the slow corner (2.71 ns in release 1.6).
- The top's pins follow its placement, so a new run of the top moves them
  along their edges (200 of 260 in run `release_1_7`). Release 1.8 keeps
  release 1.7's abstract unchanged, and the next new run will move them
  again.
- A build of the top needs the repository's history, since release 1.7's
  top is built from commit 3a377eb, taken out with `git archive`. A copy of
  the tree without its history builds the tile but not the top.
- CI's top lane (placement, early sign-off and the floorplan check) runs
  this tree's own stages on a new synthesis of the RTL, whose placement is
  not the release's. The release's placement is release 1.7's, whose
  floorplan check passed in run `release_1_7`.
- The register port keeps the order of a rise of `reg_req` and a fall of
  `reg_rst_n` between two `reg_clk` edges with a flag whose asynchronous
  clear comes from `reg_req`. Its removal slack, +0.095 ns at the fast
  corner, is the top's thinnest, test mode holds the clear off so scan does
  not test it, and the testbench covers the order in simulation, where no
  flop goes metastable.
- A raise of `reg_req` before `reg_ack` while the port holds an access is
  not taken, and `reg_ack` rises for it at the first edge that sees
  `reg_req` high once the held access is served. A processor that retries a
  different access there gets the acknowledge of the first (interface,
  section Where requests meet). A write carried out twice with the same
  value cannot be told from the ports, so the testbench sees a second
  carry-out only for reads and writes of other data. In simulation the
  served phase always returns at the fourth edge after the take, so the
  retry cases accept, but never meet, a return one edge later, and the
  retried write never waits for a commit.
- The crossing check takes the register-port reset into the clk side's
  phases on its written reason (scheme other), and sign-off does not judge
  reset-domain crossings. The testbench's register-port resets cover its
  release in simulation, where no flop goes metastable.
- The clock tree scripts of both levels (`flow/tile/cts.tcl`,
  `flow/top/cts.tcl`) give the tree builder a skew and a slew limit in
  options of the router's own, which OpenROAD's command does not take, so
  these lines stand outside tools/ although they hold the router's options.
- The tile's own equivalence proof checks glitches on gated clocks only on
  the netlist before the spare stage; the netlist with spares is proved with
  that rule off, since the rule's setting for spare registers is refused with
  the word-level reference (`tools/README.rst`).
- The metal-only stage's patches that it must refuse were run on release
  1.4's layouts only, and its cure of an antenna by a spare diode has never
  been exercised (run `eco_qualification`). A patch names one layout's
  cells and nets, and the stage does not check their meaning. On release
  1.7's layout it made release 1.8's change, which sign-off proves equal
  to the RTL.
- The channels between the tiles hold no spare cluster; their cells lie up
  to 1,083 um from one.
- Two of the tile's 30 drawn mutants survive (a bound of the drain FIFO's
  output enable and a saturation bound of the rotation unit) and three of
  the top's (the tiles' direction ports and the drain arbiter's ready), with
  two of each level's 20 in control, none reachable from the ports under the
  interface's rules (run `release_1_8`).
- The kit's density rules fail on every metal layer without fill, which is
  left to the chip. LVS of the merged GDS as one layout was not run, nor the
  kit's whole deck on the merged top (runs `release_1_7` and `release_1_8`).

The design has one rotation unit a tile and takes one pixel every 34 cycles,
which the requirements accept once trial synthesis sets the unit count (the
specification, section Trial synthesis). The RTL is frozen at commit 22c1bcc
(the specification, section RTL freeze): from there an RTL change needs a
reason from a report, a review or a failing test. Its changes since are the
dropped-frames counter, the register port's handshake across resets, the
removal of the handshake's logic that could change no output, the take
across a register-port reset and the open access that lasts until its
acknowledge.

## Targets and results

Figures from run `release_1_8` (`make signoff RELEASE=1` on a clean clone of
commit 1cd87af) unless another run is named.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, 133 MHz (7.518 ns), 5% OCV | setup met at the slow corner, hold at slow and fast | tile +0.519 ns setup, +0.093 ns hold; top +1.041 ns, +0.060 ns | |
| Scan shift, 25 MHz, scan enable timed | setup and hold met; `scan_en` changes 5 to 20 ns after the clk edge | tile +13.89 ns, +0.093 ns; top +15.27 ns, +0.060 ns; the scan shift simulation asserts the window | |
| Flat timing over both levels | met | setup +0.435 ns at the slow corner, hold +0.061 ns at the fast one, each tile instance with its own parasitics | |
| Clock arrival of `clk` | port budgets count from the mean | 2.195 ns at the port registers (slow), tiles 2.136 to 2.193 ns, top's registers 2.027 to 2.273 ns | flat timing |
| Top outline | at most 4,000,000 um2 | 1,982.40 x 1,931.58 um, 3,829,164 um2 | |
| Pixel interval | at most 34 cycles | 34 | testbench `workload` |
| Level of the diagonal chain | at most 14 cycles | 14 (13 on levels 0 and 14) | testbench `latency` |
| Tile outline | square at 58% starting utilization with the scan flops, at most 500,000 um2 | 695.52 um, 483,748 um2, 57.47% of the rows at the start of placement | floorplan check in CI |
| Register port across resets | each reset alone at any time; one acknowledge for each request, only while `reg_req` is high; a request that was high when a register-port reset began not taken; no access carried out twice or with inputs from after its request | the cases of both resets, the requests held across a register-port reset or raised again before their acknowledge, also with `reg_req` low at the edge that serves the access, the exact carried-out edge and the handshake monitor pass | testbench `core_reset`, `reg_reset`, `dropped` |
| Port buffers at their pins | within 50 um | placed: all 121 of a tile (farthest 24.6 um) and 236 of the top's 239 (farthest 44.2 um); the three pixel handshake ports' at 64.2 to 74.8 um, inside the check's exception | floorplan check in CI |
| Channels between tiles | at most 40 um | 39.84 and 39.90 um | floorplan check in CI |
| Scan enable and reset trees | at most a quarter above the fanout limit's least count | exactly the least count: top 620 and 334, tile 349 and 21 | |
| Repair buffers | at most 4,392 in the top and 1,486 in the tile, trees counted in | top 3,712 + 954 in trees (4,666, miss), tile 1,125 + 370 (1,495, miss) | `make count-placed` |
| Spare cells | sized for the next change, within reach | tile 4 clusters, 224 cells, every cell within 340 um; top 7 clusters, 430 cells, every cell outside the channels within 500 um, all free but cluster c0's NAND2 and inverter that release 1.8's change took | |
| Cells, estimated | 16,000 a tile, 16,000 in the top, 80,000 in all | 13,998 a tile, 13,913 in the top (synthesis; the layout keeps release 1.7's netlist of 13,928); placed 16,250 a tile, 19,631 in the top, 84,631 in all | |
| Static IR drop at the real feed points | 1.5% a level, 3% in all | tile 0.090%, top 0.444%; 0.533% in all (VDD) | |
| DRC, LVS, antennas | clean | both levels clean; the stricter antenna deck finds nothing at either level; density rules fail without fill | |
| Power, full load (slow corner) | | tile 19.41 mW; top 87.56 mW with tiles and SRAMs | |
| Standard-cell power, full load | | 87.400 mW, the top's own cells 9.434 mW | `make check-power` |
| Idle and quarter-load power, standard cells | at most 15% and 40% of full load | 11.1% and 34.1% | |
| Flops behind clock gates | at least 90% | 93.33% over the design, 92.39% in a tile, spare flops counted | |
| Mutants caught | 85% of 30, 70% of 20 in control | tile 93%, 90%; top 90%, 90% | |
| Coverage, lines and branches | 90% | tile 99.7%, 97.8%; top 99.5%, 99.0% | |

## Building and testing

The test command, which `.ci/run` calls on a clean checkout, is

    make ci

It runs three lanes side by side: the sign-off of the function at the top
(lock, design, testbench, mutants and coverage), the same at the tile, and
the schedule table's check, the reference model's typed-in cases, the
rotation unit's saturation test, the tile's flow through placement with its
equivalence proofs and the glitch check's own test, the top through
placement, the early sign-off of both levels and the floorplan checks, port
buffers at their pins included. It ends with a count of passed and failed
steps and took 16 minutes on a clean clone of commit 37b78aa, most of it
in the top's mutants check (12.5 minutes). Other targets:

| Target | Result |
|---|---|
| `make synth-tile`, `make synth-top` | netlists under `build/tile/synth`, `build/top/synth` |
| `make tile-place`, `make tile-spares`, `make tile-groute` | the tile through placement, its spare cells or global route |
| `make tile-gds`, `make tile-views` | the routed tile's GDS, and its LEF, netlist, SDC, SPEF and Liberty at three corners under `build/tile/handoff` |
| `make top-gds`, `make top-views` | the routed top's GDS, and the same views under `build/top/handoff`; the top is release 1.7's with the metal change (`TOP_FINAL=12_metal`) |
| `make top-base`, `make top-metal`, `make top-metal-picture` | release 1.7's top built again from commit 3a377eb under `build/base`; the metal-only change of it from `eco/sunflower_pca_open_until_ack.patch`, after its GDS is held to `runs/release_1_7_manifest.txt`, with its reports under `build/top/metal/reports`; a picture of the rewired nets in `doc/images` |
| `make tile-eco`, `make top-eco` | an ECO round of repair and rerouting on the routed database; a new run of the top takes it (`TOP_FINAL=11_eco`), the tile when `TILE_FINAL=11_eco` is set |
| `make feed-points`, `make update-feed-points` | the grids' feed points for the static drop, checked against or written to `signoff/*.feeds.toml` |
| `make top-place`, `make top-spares`, `make top-groute` | the top through placement, its spare cells or global route; `TOP_WIDTH` and `TOP` build another outline in another folder for a comparison, and `KEEP_OVERFLOW=1` lets such a run go on past overflow |
| `make tile-metal-eco`, `make top-metal-eco` | at commit 9b11d04: a metal-only change of release 1.4's layout on its spare cells, from the patch in `ECO_TILE_PATCH` or `ECO_TOP_PATCH` (the qualification patches by default), under `build/eco`, after the base GDS's digest is checked against `ECO_MANIFEST`; `make eco-signoff-tile eco-signoff-top eco-checks` sign it off and run the own checks on it, `make metal-eco-reject` runs the three bad patches that the stage must refuse, and `make eco-base-digests` holds both rebuilt layouts to the manifest |
| `make tile-picture`, `make top-pictures` | the pictures in `doc/images` |
| `make handoff` | the tile's and the top's GDS, LEF, Liberty at three corners, netlist, SPEF per corner and SDC per mode under `build/handoff`, read back, with `manifest.txt` |
| `make update-views`, `make check-views` | the committed abstracts and timing models under `views/`, written or compared |
| `make count-tile` | the tile synthesized with its hierarchy, for the cells by module |
| `make count-placed` | the placed cells of both routed levels sorted by what put them there; a cell that is neither in the level's synthesized netlist nor of a known cause stops the count |
| `make trace-repair` | the repair and hold buffers of both routed levels by the tree they buffer and the stage that made them, in `build/counts/repair_*.log` |
| `make fold-equivalence`, `make fold-equivalence-reject` | at commit d0694dc: the folded RTL and its synthesis proved equal to release 1.3's patched copy and its synthesis, which release 1.3's own make files build from commit 28b6a2c under `build/fold`; and the proof's own test, which passes only when a copy whose DROPPED steps by two fails |
| `make check-scan-window-reject` | the scan window check's own test: the tile's shift with `scan_en` changed at 2 ns and at 25 ns must fail |
| `make layout-checks` | the stricter antenna deck (judged) and the density rules (reported) on both levels' GDS under `build/layout-checks`; `FULL=1` adds the kit's whole deck on the top's GDS as one layout |
| `make top-metal-eco-picture` | a picture of the top's metal change, its rewired nets highlighted, in `doc/images` |
| `make tile-equivalence`, `make tile-equivalence-reject` | the tile's placed netlists proved equal to its RTL, before the spare stage with the glitch check on and with the spares without it; and the glitch check's own test, which passes only when the check fails on copies with a clock gate that can glitch |
| `make signoff` | both levels built to GDS with their views, the feed points checked, the sign-off of the tile and then of the top, the own checks (clock-gate share, four-state reset, scan shift through all twenty chains with `scan_en` inside its window and the window check's own test, power figures, flat timing across the hierarchy with its worst paths by name), the hand-off, and the exit criteria of that run (`make exit-summary`); `RELEASE=1` runs both levels with the release bars |

The build folder `build/` is never committed. Each stage saves its database
and reruns only when the content of its inputs changes.

## Tools

The project needs the installed sign-off command `signoff`, which judges every
level from `signoff/NAME.toml` and is the only sign-off: a level is signed off
when it prints SIGNOFF PASS. Synthesis, place and route, simulation and
equivalence run on the team's tools, which `tools/README.rst` lists with their
versions and the steps they run. OpenROAD draws the pictures and KLayout
merges the GDS. The flow uses the IHP SG13G2 kit as installed under
`$PDK_ROOT`. Writing the schedule tables again needs the Python package
`ortools` for the generator's constraint model; the table's check in CI needs
only Python.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/` | testbench and reference model, tile testbench, typed-in cases, unit test, own checks' benches |
| `constraints/` | SDC for each level and mode |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing and ECO scripts |
| `eco/` | patches of the metal-only stage: release 1.8's change of the top, and the qualification's on release 1.4 |
| `tools/` | everything that names the team's tools |
| `signoff/` | sign-off configurations, locked limits, generated feed points and the pending list (empty) |
| `views/` | generated abstracts and timing models of both levels, which sign-off compares with the rebuilt ones |
| `doc/` | specification (with the floorplan, power grid, timing budgets and RTL freeze), interface, integration notes, design review, schedule table |
| `runs/` | the table of runs and a record of each run that decided something |
| `scripts/` | schedule generator, own checks, floorplan check, hand-off and exit criteria, stage stamps |
