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

*The routed top, 1,900.80 x 1,833.30 um, with the four 655.20 um tiles in the
south-east, the two block buffers standing at the west edge, the drain
buffers beside the process monitor's keep-out (run `area_recovery`, the layout
that release 1.1 rebuilt).*

**Status: release 1.1, signed off.** Release 1.1 is commit 3aea379. It
recovers area at the top: the die is 3,484,737 um2, 13.3% below release
1.0's 4,017,327 um2, around the same tiles and the same RTL. The timing
views of both levels are now written on each corner's wires, as sign-off
scales them.

## Closed and open

Closed: on commit 3aea379, `make signoff RELEASE=1` from a clean clone
rebuilt both levels in 56 minutes and gave SIGNOFF PASS for `rotation_tile`
(30 passed) and `sunflower_pca` (32 passed) under the release bars, with the
lock compared, the committed views equal to the rebuilt ones, every own check
passed and every exit criterion held in that one run (run `release_1_1`).
signoff/pending is empty.

Release 1.0 (commit cae5624) stays buildable: `git checkout cae5624`, a fresh
`build/` and `make signoff` rebuild it. Its sign-off configuration predates
the tile's outline goal that the locked limits gained later, so its lock
check now reports the tile's limits file as changed (runs `release_1_0`,
`one_unit_clean`).

Open, each written up in its run record:

- The design places 86,512 cells (16,284 a tile and 21,376 in the top)
  against the about 80,000 placed cells of the requirements; four tiles and
  the top's synthesized cells alone come to 80,497 (specification, section
  Sizing, run `area_recovery`).
- Global routing of the top ends without overflow, but where the channel
  between the northern tiles leaves the crossing it is marginal: small
  changes of the netlist gave one to seven overflowed gcell edges there (run
  `area_recovery`). A narrower outline (1,852.80 um) overflowed there and
  was not taken further.
- Three of the top's 30 drawn mutants survive and two of its 20 in control
  logic. Two of the tile's 30 survive its main bench, which binds at a
  release (8 and 12), and two of its 20 in control; the tile bench catches 8
  (runs `bench_additions`, `release_1_1`). None of the survivors is
  reachable from the ports under the interface's rules.
- The top's hold margin is +0.090 ns against release 1.0's +0.119 ns, since
  the stages now keep 0.05 ns rather than 0.1 to 0.15 ns on each corner's
  wires, and its repair buffers rose by 1,113 in the narrower west column
  (run `area_recovery`).
- The kit's density rules fail on every metal layer without fill, which is
  left to the chip: the top reads 30.0% Activ, 25.5% Metal1, 9.8% to 13.7%
  on Metal2 to Metal5 and 9.8% on TopMetal1, against minimums of 35% (25% on
  TopMetal1). The kit's whole deck on the merged top finds 1,536 off-grid
  Metal1 pin shapes inside the kit's SRAM cells and nothing else (run
  `layout_checks_1_1`).

The design has one rotation unit a tile and takes one pixel every 34 cycles,
which the requirements accept once trial synthesis sets the unit count (the
specification, section Trial synthesis). The RTL is frozen at commit 22c1bcc
(the specification, section RTL freeze): from there an RTL change needs a
reason from a report, a review or a failing test.

## Targets and results

Figures from run `release_1_1` (`make signoff RELEASE=1` on a clean clone of
commit 3aea379) unless another run is named.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, 133 MHz (7.518 ns), 5% OCV | setup met at the slow corner, hold at slow and fast | tile +0.528 ns setup, +0.083 ns hold (fast); top +0.543 ns, +0.090 ns | |
| Scan shift, 25 MHz | setup and hold met | tile +13.77 ns, +0.083 ns; top +16.02 ns, +0.090 ns | |
| Flat timing over both levels | met | setup +0.431 ns (slow), hold +0.100 ns (fast), each tile instance with its own parasitics | |
| Clock arrival of `clk` | port budgets count from the mean | 1.916 ns at the port registers (slow), tiles 1.975 ns, top's registers 1.786 to 2.141 ns | flat timing |
| Top outline | at most 3,600,000 um2 | 1,900.80 x 1,833.30 um, 3,484,737 um2 | |
| Pixel interval | at most 34 cycles | 34 | testbench `workload` |
| Level of the diagonal chain | at most 14 cycles | 14 (13 on levels 0 and 14) | testbench `latency` |
| Tile outline | square at 58% starting utilization, at most 429,300 um2 | 655.20 um, 429,287 um2, 57.4% of the rows | `one_unit` |
| Channels between tiles | at most 40 um | 39.84 and 39.90 um (floorplan check in CI) | |
| Cells, estimated | 16,000 a tile, 16,000 in the top, 80,000 in all | 13,998 a tile, 15,326 in the top (synthesis); placed 16,284 a tile, 21,376 in the top, 86,512 in all | `area_recovery` |
| Static IR drop at the real feed points | 1.5% a level, 3% in all | tile 0.101%, top 0.496%; 0.597% in all | |
| DRC, LVS, antennas | clean | both levels clean; the stricter antenna deck finds nothing at either level; density rules fail without fill | antenna and density `layout_checks_1_1` |
| Power, full load (slow corner) | | tile 19.62 mW; top 88.40 mW with tiles and SRAMs | |
| Idle and quarter-load power, standard cells | at most 15% and 40% of full load | 11.0% and 34.0% | |
| Flops behind clock gates | at least 90% | 93.37% over the design, 92.44% in a tile | |
| Mutants caught | 85% of 30, 70% of 20 in control | tile 93%, 90% by its main bench, which binds at a release (97% with the tile bench, run `final_clean`); top 90%, 90% | |
| Coverage, lines and branches | 90% | tile 99.7%, 97.8%; top 99.5%, 99.0% | |

## Building and testing

The test command, which `.ci/run` calls on a clean checkout, is

    make ci

It runs three lanes side by side: the sign-off of the function at the top
(testbench, mutants and coverage), the same at the tile, and the schedule
table's check, the reference model's typed-in cases, the rotation unit's
saturation test, the tile's flow through placement with its equivalence
proof, the top through placement, the early sign-off of both levels and the
floorplan checks. It ends with a count of passed and failed steps and took
17 minutes on a clean clone of commit 3aea379. Other targets:

| Target | Result |
|---|---|
| `make synth-tile`, `make synth-top` | netlists under `build/tile/synth`, `build/top/synth` |
| `make tile-place`, `make tile-groute` | the tile through placement or global route |
| `make tile-gds`, `make tile-views` | the routed tile's GDS, and its LEF, netlist, SDC, SPEF and Liberty at three corners under `build/tile/handoff` |
| `make top-gds`, `make top-views` | the routed top's GDS, and the same views under `build/top/handoff` |
| `make tile-eco`, `make top-eco` | an ECO round of repair and rerouting on the routed database; the top takes it by default (`TOP_FINAL=11_eco`), the tile when `TILE_FINAL=11_eco` is set |
| `make feed-points`, `make update-feed-points` | the grids' feed points for the static drop, checked against or written to `signoff/*.feeds.toml` |
| `make top-place`, `make top-groute` | the top through placement or global route; `TOP_WIDTH` and `TOP` build another outline in another folder for a comparison, and `KEEP_OVERFLOW=1` lets such a run go on past overflow |
| `make tile-picture`, `make top-pictures` | the pictures in `doc/images` |
| `make handoff` | both levels' GDS, LEF, Liberty at three corners, netlist, SPEF per corner and SDC per mode under `build/handoff`, read back, with `manifest.txt` |
| `make update-views`, `make check-views` | the committed abstracts and timing models under `views/`, written or compared |
| `make count-tile` | the tile synthesized with its hierarchy, for the cells by module |
| `make count-placed` | the placed cells of both routed levels sorted by what put them there |
| `make layout-checks` | the stricter antenna deck (judged) and the density rules (reported) on both levels' GDS under `build/layout-checks`; `FULL=1` adds the kit's whole deck on the top's GDS as one layout |
| `make signoff` | both levels rebuilt to GDS with their views, the feed points checked, the sign-off command on the tile and then the top, the own checks (clock-gate share, four-state reset, scan shift through all twenty chains, power figures, flat timing across the hierarchy), the hand-off, and the exit criteria of that run (`make exit-summary`); `RELEASE=1` runs both levels with the release bars |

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
