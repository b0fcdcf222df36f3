# Sunflower-PCA

Sunflower-PCA is the principal-component projection engine of a hyperspectral
satellite payload. It takes 64-pixel blocks of 16-band spectra on a 64-bit
AXI4-Stream, removes each band's block mean, projects every centered pixel
onto four eigenvectors loaded over a register port, and updates the block's
16x16 upper-triangular factor by CORDIC Givens rotations. Scores and the
factor leave on two 32-bit AXI4-Streams. The block is hardened on IHP SG13G2
at 133 MHz as the top level `sunflower_pca`, which holds four instances of one
hardened partition, `rotation_tile`, and four SRAMs.

<img src="doc/images/rotation_tile_routed.png" width="320" alt="Routed rotation tile">

*The routed rotation tile, 846.72 um square, pins at its north-east corner
(run `tile_signoff`, commit f885ab7).*

**Status: not signed off.** The rotation tile signs off (SIGNOFF PASS, run
`tile_signoff_pass`, commit 3427c20). The top's whole run (`top_back_end`)
gives SIGNOFF OPEN: every check passes except mutants (24 of 30 caught, at
least 26 needed), which stands in `signoff/pending` with its reasons.

The RTL is frozen at commit 1e91366 (the specification, section RTL freeze):
from there an RTL change needs a reason from a report, a review or a failing
test.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner with 5% OCV | 133 MHz (7.518 ns), setup and hold met | tile: setup +0.591 ns, hold +0.090 ns (fast corner); top: setup +0.568 ns, hold +0.040 ns | `tile_signoff_pass`, `top_back_end` |
| Pixel interval | at most 17 cycles | 17 | testbench `workload`, `tile_signoff_pass` |
| Level of the diagonal chain | at most 14 cycles | 13 | testbench `latency`, `tile_signoff_pass` |
| Tile outline | square at 58% starting utilization | 846.72 um, 57.8% | `tile_signoff` |
| Channels between tiles | at most 40 um | 39.84 and 39.90 um | `top_trial_placement` |
| Top global route | no overflow | 0 after regions for the input side | `top_global_route` |
| Cells, estimated | 16,000 a tile, 16,000 in the top | 26,508 a tile, 17,638 in the top (synthesis) | `trial-synthesis` (miss) |
| Static IR drop | 1.5% per level | tile 0.09% fed over its Metal5 pins; top 0.32% fed over its TopMetal1 straps | `tile_signoff_pass`, `top_back_end` |
| DRC and LVS | clean | both levels clean (density rules not run) | `tile_signoff_pass`, `top_back_end` |
| Full-load power, one tile | | 42.05 mW (workload run, typical corner) | `tile_signoff_pass` |
| Idle and quarter-load power | at most 15% and 40% of full load | 7.0% and 31.0% of 152.2 mW (top's share estimated from its placed netlist) | `own_checks` |
| Flops behind clock gates | at least 90% | 93.4% over the design, 92.6% in a tile | `own_checks` |
| Mutants caught, top | 85% of 30, 70% of 20 in control | 80% and 75% (miss, listed in `signoff/pending`) | `top_back_end` |

## Building and testing

The test command, which `.ci/run` calls on a clean checkout, is

    make ci

It runs the schedule table's check, the reference model's typed-in cases, the
rotation unit's saturation test, the sign-off of the function at both levels
(testbench and mutants), the tile's flow through placement with its
equivalence proof, the top through placement, the early sign-off of both
levels and the floorplan checks, and ends with a count of passed and failed
steps. Other targets:

| Target | Result |
|---|---|
| `make synth-tile`, `make synth-top` | netlists under `build/tile/synth`, `build/top/synth` |
| `make tile-place`, `make tile-groute` | the tile through placement or global route |
| `make tile-gds`, `make tile-views` | the routed tile's GDS, LEF and Liberty at three corners |
| `make top-place`, `make top-groute` | the top through placement or global route |
| `make tile-picture`, `make top-pictures` | the pictures in `doc/images` |
| `make signoff` | both levels rebuilt to GDS, the sign-off command on the tile and then the top, and the own checks (clock-gate share, four-state reset, scan shift, power figures) |

The build folder `build/` is never committed. Each stage saves its database
and reruns only when the content of its inputs changes.

## Tools

The project needs the installed sign-off command `signoff`, which judges every
level from `signoff/NAME.toml` and is the only sign-off: a level is signed off
when it prints SIGNOFF PASS. Synthesis, place and route, simulation and
equivalence run on the team's tools, which `tools/README.rst` lists with their
versions and the steps they run. OpenROAD draws the pictures and KLayout
merges the GDS. The flow uses the IHP SG13G2 kit as installed under
`$PDK_ROOT`.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/` | testbench and reference model, typed-in cases, unit test |
| `constraints/` | SDC for each level and mode |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing and ECO scripts |
| `tools/` | everything that names the team's tools |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, design review |
| `runs/` | the table of runs and a record of each run that decided something |
| `scripts/` | schedule generator, own checks, floorplan check, stage stamps |
