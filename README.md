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
<img src="doc/images/sunflower_pca_dropped.png" width="64" alt="Wires of the metal change">

*The routed top, 1,900.80 x 1,833.30 um, with the four 655.20 um tiles in the
south-east, the two block buffers standing at the west edge and the drain
buffers beside the process monitor's keep-out (run `release_1_2`), and the
wires of release 1.3's metal change along the register port in the west
column, 261 x 1,522 um, the other wiring hidden (drawn on the working
build, whose changed GDS equals that of run `release_1_3`).*

**Status: release 1.3, signed off.** Release 1.3 is commit 28b6a2c. It
adds the register DROPPED (0x44), a count of the frames that the framing
rules drop (interface, section Dropped frames), made in metal alone on
release 1.2's routed top: 112 spare cells and new wires on Metal1 to Metal5,
no cell added, removed, moved or resized, and every base layer, the tile,
the outlines and the pins those of release 1.2 (specification, section
Release 1.3: dropped-frames counter). The frozen RTL, bench and scripts still
build release 1.2, and the change's RTL and bench are patches that make
applies to a copy (`eco/dropped_rtl.patch`, `eco/dropped_bench.patch`).

## Closed and open

Closed: on commit 28b6a2c, `make signoff RELEASE=1` from a clean clone
rebuilt release 1.2's layouts (their GDS digests equal to its manifest),
applied the change and gave SIGNOFF PASS for `rotation_tile` (30 passed)
and for the changed top with the change's configuration,
`sunflower_pca_dropped` (33 passed), under the release bars, with the
lock compared, the committed views equal to the rebuilt ones, no cell added,
removed, moved or resized, every own check passed on the changed design and
every exit criterion held in that one run, in 44 minutes, and again in 30
minutes on the machine that replaced the build machine, with an equal
hand-off manifest (run `release_1_3`). signoff/pending is empty. The bench checks DROPPED against
the reference model after every case of the framing table, across its wrap
and around the resets. CI (`make ci`) took 8 minutes on a clean clone of
commit 82e07ac, in four lanes, with an empty home folder (13 passed, 0
failed).

Release 1.2 (commit eefdb8b) is what the frozen sources build:
`git checkout eefdb8b`, a fresh `build/` and `make signoff RELEASE=1`
rebuild and sign it off (run `release_1_2`); on later commits
`make top-gds tile-gds` still build its layouts, which `make
eco-base-digests` holds to its manifest.

Release 1.1 (commit 3aea379) and release 1.0 (commit cae5624) stay
buildable: `git checkout 3aea379` (or `cae5624`), a fresh `build/` and `make
signoff` rebuild them. Their sign-off configurations predate goals that the
locked limits gained later (the top's outline for 1.1, also the tile's for
1.0), so their lock checks now report those limits files as changed (runs
`release_1_1`, `release_1_0`).

Open, each written up in its run record:

- The design places 87,404 cells (16,490 a tile and 21,444 in the top, 1,326
  of them spare cells) against the about 80,000 placed cells of the
  requirements (specification, section Sizing, run `release_1_2`).
- The top still holds 4,760 repair buffers. In release 1.1 about 1,100 drove
  `scan_en`, which the layout times at the core clock; a multicycle path on
  it would save about 600, but it rests on the tester's timing of scan
  enable, which no testbench asserts yet (run `spare_cells`). The reset tree and the
  register port's write data follow from the frozen RTL.
- Port buffers are placed by the placer, not at their pins: 102 of the top's
  239 stand more than 300 um from their pin (99 in release 1.1), the farthest
  1,086 um (`fac_tdata[24]`), which lengthens the ports' wires inside the
  block (run `release_1_2`).
- Margins given away against release 1.1: tile setup +0.528 to +0.467 ns,
  flat setup +0.431 to +0.367 ns, hold +0.083 to +0.079 ns in the tile and
  +0.090 to +0.077 ns in the top, flat hold +0.100 to +0.091 ns; the top's
  setup rose from +0.543 to +0.693 ns (run `release_1_2` gives the causes),
  and is +0.692 ns on the changed top of release 1.3.
- The top's change took both register clusters' flops and nearly all their
  gates, so the next register of the top needs a general cluster's flops
  and gate. Its read share needs wires of up to about 1,300 um, because the
  read data register's bits are spread over 1,100 um of the west column;
  the read data paths lost 0.36 to 0.90 ns each, the nearest ending at
  +0.711 ns (run `dropped_counter`).
- The layout patch names nets that the release's layout made (`net11181`,
  `_1825_`), so it applies to release 1.2's build alone. A cure of an
  antenna by spare diode is still not exercised.
- The tile's own equivalence proof checks glitches on gated clocks only on
  the netlist before the spare stage; the netlist with spares is proved with
  that rule off, since the rule's setting for spare registers is refused with
  the word-level reference (`tools/README.rst`).
- The bench's read that meets a drop places its request 1 ns after a clk
  edge, and its exact check assumes a read and a write raised together are
  carried out at the same clk edge (run `dropped_counter`).
- The metal-only qualification of the tile took 0.28 ns of setup, leaving
  +0.185 ns: its register lies 262 um from the nearest cluster, and the
  change reads nets of a carry chain driven by small gates (run
  `eco_qualification`).
- The channels between the tiles hold no spare cluster; their cells lie up
  to 1,124 um from one.
- Three of the changed top's 30 drawn mutants survive (24, 25, 31) and two
  of its 20 in control logic (93, 104), all in the tiles' direction ports
  and a drain arbiter's ready, logic that release 1.2 already had; two of
  the tile's 30 survive its main bench, which binds at a release, and two of
  its 20 in control. None of the survivors is reachable from the ports under
  the interface's rules (runs `one_unit_signoff`, `bench_additions`,
  `release_1_3`).
- The kit's density rules fail on every metal layer without fill, which is
  left to the chip: the merged changed top reads 30.1% Activ, 25.7% Metal1,
  9.7% to 13.4% on Metal2 to Metal5 and 9.8% on TopMetal1, against minimums
  of 35% (25% on TopMetal1) (run `release_1_3`). The kit's whole deck on the
  merged top as one layout ran on release 1.1's layout only (run
  `layout_checks_1_1`), where it found only 1,536 off-grid pins inside the
  SRAM cells; it was not run on releases 1.2 and 1.3, nor was LVS of the
  merged GDS as one layout.

The design has one rotation unit a tile and takes one pixel every 34 cycles,
which the requirements accept once trial synthesis sets the unit count (the
specification, section Trial synthesis). The RTL is frozen at commit 22c1bcc
(the specification, section RTL freeze): from there an RTL change needs a
reason from a report, a review or a failing test.

## Targets and results

Figures from run `release_1_3` (`make signoff RELEASE=1` on a clean clone of
commit 28b6a2c; the top is the changed top, signed off as
`sunflower_pca_dropped`) unless another run is named.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, 133 MHz (7.518 ns), 5% OCV | setup met at the slow corner, hold at slow and fast | tile +0.467 ns setup, +0.079 ns hold (fast); top +0.692 ns, +0.077 ns | |
| Scan shift, 25 MHz | setup and hold met | tile +13.82 ns, +0.079 ns; top +15.72 ns, +0.077 ns | |
| Flat timing over both levels | met | setup +0.367 ns (slow), hold +0.091 ns (fast), each tile instance with its own parasitics | |
| Clock arrival of `clk` | port budgets count from the mean | 2.084 ns at the port registers (slow), tiles 2.075 to 2.077 ns, top's registers 1.870 to 2.154 ns | flat timing |
| Top outline | at most 3,600,000 um2 | 1,900.80 x 1,833.30 um, 3,484,737 um2 | |
| Pixel interval | at most 34 cycles | 34 | testbench `workload` |
| Level of the diagonal chain | at most 14 cycles | 14 (13 on levels 0 and 14) | testbench `latency` |
| Tile outline | square at 58% starting utilization, at most 429,300 um2 | 655.20 um, 429,287 um2, 57.4% of the rows at the floorplan | `one_unit` |
| Channels between tiles | at most 40 um | 39.84 and 39.90 um (floorplan check in CI) | |
| Spare cells | sized for the next change, within reach | tile 4 clusters, 224 cells, every cell within 320 um; top 7 clusters, 430 cells, every cell outside the channels within 480 um, of which release 1.3 took 112 | `spare_cells` |
| Cells, estimated | 16,000 a tile, 16,000 in the top, 80,000 in all | 13,998 a tile, 15,273 in the changed top (synthesis); placed 16,490 a tile, 21,444 in the top, 87,404 in all | |
| Static IR drop at the real feed points | 1.5% a level, 3% in all | tile 0.105%, top 0.343%; 0.447% in all | |
| DRC, LVS, antennas | clean | both levels clean; the stricter antenna deck finds nothing at either level; density rules fail without fill | |
| Power, full load (slow corner) | | tile 19.16 mW; top 86.81 mW with tiles and SRAMs | |
| Idle and quarter-load power, standard cells | at most 15% and 40% of full load | 11.5% and 34.4% | |
| Flops behind clock gates | at least 90% | 93.30% over the design, 92.39% in a tile, spare flops counted | |
| Mutants caught | 85% of 30, 70% of 20 in control | tile 93%, 90% by its main bench, which binds at a release; changed top 90%, 90% | |
| Coverage, lines and branches | 90% | tile 99.7%, 97.8%; changed top 99.5%, 99.0% | |
| Metal-only ECO on the release build | SIGNOFF PASS of each changed level with its base frozen | tile and top SIGNOFF PASS; see the run | `eco_qualification` |
| DROPPED (0x44), in metal only | SIGNOFF PASS with the change's configuration, no cell added, removed, moved or resized | SIGNOFF PASS `sunflower_pca_dropped` (33 passed); 0 cells added, removed, moved, resized; 112 spares taken, 235 nets rerouted; base layers, pins, outline unchanged | |

## Building and testing

The test command, which `.ci/run` calls on a clean checkout, is

    make ci

It runs four lanes side by side: the sign-off of the function at the top
(testbench, mutants and coverage), the same at the tile, the same on the
changed top of release 1.3 with the RTL and bench patches applied to a copy,
and the schedule table's check, the reference model's typed-in cases, the
rotation unit's saturation test, the tile's flow through placement with its
equivalence proofs and the glitch check's own test, the top through
placement, the early sign-off of both levels and the floorplan checks. It
ends with a count of passed and failed steps and took 8 minutes on a
clean clone of commit 82e07ac. Other targets:

| Target | Result |
|---|---|
| `make synth-tile`, `make synth-top` | netlists under `build/tile/synth`, `build/top/synth` |
| `make tile-place`, `make tile-spares`, `make tile-groute` | the tile through placement, its spare cells or global route |
| `make tile-gds`, `make tile-views` | the routed tile's GDS, and its LEF, netlist, SDC, SPEF and Liberty at three corners under `build/tile/handoff` |
| `make top-gds`, `make top-views` | the routed top's GDS, and the same views under `build/top/handoff` |
| `make tile-eco`, `make top-eco` | an ECO round of repair and rerouting on the routed database; the top takes it by default (`TOP_FINAL=11_eco`), the tile when `TILE_FINAL=11_eco` is set |
| `make feed-points`, `make update-feed-points` | the grids' feed points for the static drop, checked against or written to `signoff/*.feeds.toml` |
| `make top-place`, `make top-spares`, `make top-groute` | the top through placement, its spare cells or global route; `TOP_WIDTH` and `TOP` build another outline in another folder for a comparison, and `KEEP_OVERFLOW=1` lets such a run go on past overflow |
| `make tile-metal-eco`, `make top-metal-eco` | a metal-only change of the released layout on its spare cells, from the patch in `ECO_TILE_PATCH` or `ECO_TOP_PATCH` (the tile's qualification patch and release 1.3's change by default), under `build/eco`; `make eco-signoff-tile eco-signoff-top eco-checks` sign it off and run the own checks on it, and `make metal-eco-reject` runs the three bad patches that the stage must refuse |
| `make tile-picture`, `make top-pictures` | the pictures in `doc/images` |
| `make handoff` | the tile's and the changed top's GDS, LEF, Liberty at three corners, netlist, SPEF per corner and SDC per mode under `build/handoff`, read back, with `manifest.txt` |
| `make update-views`, `make check-views` | the committed abstracts and timing models under `views/`, written or compared |
| `make count-tile` | the tile synthesized with its hierarchy, for the cells by module |
| `make count-placed` | the placed cells of both routed levels sorted by what put them there |
| `make layout-checks` | the stricter antenna deck (judged) and the density rules (reported) on both levels' GDS under `build/layout-checks`; `FULL=1` adds the kit's whole deck on the top's GDS as one layout |
| `make change-sources`, `make change-synth` | the frozen RTL and bench with release 1.3's patches from `eco/` applied to a copy under `build/change`, and its synthesis, the change's reference for equivalence |
| `make function-change`, `make signoff-change` | the sign-off of the changed top's function (lock, design, bench, mutants, coverage), and the whole sign-off of the changed top with `signoff/sunflower_pca_dropped.toml` |
| `make eco-base-digests` | both rebuilt release 1.2 layouts held to the GDS digests of its manifest |
| `make top-metal-eco-picture` | the picture of the change's wires in `doc/images` |
| `make tile-equivalence`, `make tile-equivalence-reject` | the tile's placed netlists proved equal to its RTL, before the spare stage with the glitch check on and with the spares without it; and the glitch check's own test, which passes only when the check fails on copies with a clock gate that can glitch |
| `make signoff` | release 1.2's layouts rebuilt to GDS with their views and held to its manifest, the feed points checked, the sign-off of the tile, the metal change applied and the changed top signed off with the change's configuration, the own checks on the changed design (clock-gate share, four-state reset on the patched RTL, scan shift through all twenty chains, power figures from the patched bench, flat timing across the hierarchy), the hand-off of the changed top, and the exit criteria of that run (`make exit-summary`); `RELEASE=1` runs both levels with the release bars |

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
| `tools/` | everything that names the team's tools |
| `signoff/` | sign-off configurations, locked limits, generated feed points and the pending list (empty) |
| `views/` | generated abstracts and timing models of both levels, which sign-off compares with the rebuilt ones |
| `doc/` | specification (with the floorplan, power grid, timing budgets and RTL freeze), interface, integration notes, design review, schedule table |
| `runs/` | the table of runs and a record of each run that decided something |
| `scripts/` | schedule generator, own checks, floorplan check, hand-off and exit criteria, stage stamps |
