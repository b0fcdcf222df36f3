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

*The routed top, 2,138.40 x 1,878.66 um, with the four 655.20 um tiles, the
SRAMs along the north edge and the process monitor's keep-out between them
(run `one_unit_clean`).*

**Status: release 1.0, signed off.** Release 1.0 is commit cae5624. On it,
`make signoff` from a clean clone gave SIGNOFF PASS for `rotation_tile` and
`sunflower_pca`, every own check passed and every exit criterion held in that
one run (run `one_unit_clean`), and `signoff run --release` passed on both
levels with nothing open (run `release_1_0`). One item stays outside that
verdict: the kit's density rules, run outside sign-off, fail on every metal
layer, since the block carries no metal or active fill, which is left to the
chip (run `layout_checks`).

Since the release, the RTL and the layout are unchanged. The testbench times
the longest commit wait at full load, a tile testbench checks one tile alone
as each tile number and checks the rotation unit's stage clocks, and `make
layout-checks` runs a stricter antenna deck and the density rules on both
levels (runs `bench_additions`, `layout_checks`). `make signoff` on a clean
clone of commit 1364f1c, with these, gave SIGNOFF PASS at both levels and
the exit criteria again, with the release's layouts and views (run
`final_clean`).

Known limits, each written up in its run record:

- The design places 88,420 cells (71,353 synthesized) against the about
  80,000 placed cells of the requirements (run `one_unit_clean`); the
  specification, section Sizing, sorts the placed cells by what put them
  there.
- The tiles' timing views use the kit's nominal wires at every corner.
  Views with the wires scaled as sign-off scales them were built once more
  and not taken, since flat timing then failed by 21 ps on a path inside the
  top (run `corner_views`).
- Three of the top's 30 drawn mutants survive and two of its 20 in control
  logic (run `one_unit_signoff`). One of the tile's 30 survives its main and
  tile benches, and two of its 20 in control; the main bench alone, which
  binds at a release, catches 27 of 30 (runs `bench_additions`,
  `final_clean`). None of the survivors is reachable from the ports under
  the interface's rules.
- The kit's density rules fail on every metal layer without fill: the top
  reads 29.3% Activ, 23.6% Metal1, 8.7% to 12.1% on Metal2 to Metal5 and 9.7%
  on TopMetal1, against minimums of 35% (25% on TopMetal1) (run
  `layout_checks`).

The design has one rotation unit a tile and takes one pixel every 34 cycles,
which the requirements accept once trial synthesis sets the unit count (the
specification, section Trial synthesis). The RTL is frozen at commit 22c1bcc
(the specification, section RTL freeze): from there an RTL change needs a
reason from a report, a review or a failing test.

## Targets and results

Figures from run `one_unit_clean` (`make signoff` on a clean clone of commit
cae5624) unless another run is named.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, 133 MHz (7.518 ns), 5% OCV | setup met at the slow corner, hold at slow and fast | tile +0.528 ns setup, +0.083 ns hold (fast); top +0.372 ns, +0.119 ns | |
| Scan shift, 25 MHz | setup and hold met | tile +13.77 ns, +0.083 ns; top +16.36 ns, +0.119 ns | |
| Flat timing over both levels | met | setup +0.512 ns (slow), hold +0.106 ns (fast), each tile instance with its own parasitics | |
| Pixel interval | at most 34 cycles | 34 | testbench `workload` |
| Level of the diagonal chain | at most 14 cycles | 14 (13 on levels 0 and 14) | testbench `latency` |
| Tile outline | square at 58% starting utilization | 655.20 um, 57.4% of the rows | `one_unit` |
| Channels between tiles | at most 40 um | 39.84 and 39.90 um (floorplan check in CI) | |
| Cells, estimated | 16,000 a tile, 16,000 in the top, 80,000 in all | 13,998 a tile, 15,361 in the top, 71,353 in all (synthesis); placed 16,284 a tile, 23,284 in the top, 88,420 in all | `one_unit`, `one_unit_clean` |
| Static IR drop at the real feed points | 1.5% a level, 3% in all | tile 0.101%, top 0.329%; 0.430% in all | |
| DRC, LVS, antennas | clean | both levels clean; the stricter antenna deck finds nothing at either level; density rules fail without fill | antenna and density `layout_checks` |
| Power, full load (slow corner) | | tile 19.62 mW; top 88.30 mW with tiles and SRAMs | |
| Idle and quarter-load power, standard cells | at most 15% and 40% of full load | 10.8% and 33.9% of 86.23 mW | |
| Flops behind clock gates | at least 90% | 93.37% over the design, 92.44% in a tile, 95.41% in the top | |
| Mutants caught | 85% of 30, 70% of 20 in control | tile 97%, 90% with its tile bench (90%, 90% by the main bench alone); top 90%, 90% | tile `final_clean` |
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
12 minutes on a clean clone. Other targets:

| Target | Result |
|---|---|
| `make synth-tile`, `make synth-top` | netlists under `build/tile/synth`, `build/top/synth` |
| `make tile-place`, `make tile-groute` | the tile through placement or global route |
| `make tile-gds`, `make tile-views` | the routed tile's GDS, and its LEF, netlist, SDC, SPEF and Liberty at three corners under `build/tile/handoff` |
| `make top-gds`, `make top-views` | the routed top's GDS, and the same views under `build/top/handoff` |
| `make tile-eco`, `make top-eco` | an ECO round of repair and rerouting on the routed database; the top takes it by default (`TOP_FINAL=11_eco`), the tile when `TILE_FINAL=11_eco` is set |
| `make feed-points`, `make update-feed-points` | the grids' feed points for the static drop, checked against or written to `signoff/*.feeds.toml` |
| `make top-place`, `make top-groute` | the top through placement or global route |
| `make tile-picture`, `make top-pictures` | the pictures in `doc/images` |
| `make handoff` | both levels' GDS, LEF, Liberty at three corners, netlist, SPEF per corner and SDC per mode under `build/handoff`, read back, with `manifest.txt` |
| `make update-views`, `make check-views` | the committed abstracts and timing models under `views/`, written or compared |
| `make count-tile` | the tile synthesized with its hierarchy, for the cells by module |
| `make layout-checks` | the stricter antenna deck (judged) and the density rules (reported) on both levels' GDS under `build/layout-checks`; `FULL=1` adds the kit's whole deck on the top's GDS as one layout |
| `make signoff` | both levels rebuilt to GDS with their views, the feed points checked, the sign-off command on the tile and then the top, the own checks (clock-gate share, four-state reset, scan shift through all twenty chains, power figures, flat timing across the hierarchy), the hand-off, and the exit criteria of that run (`make exit-summary`) |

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
