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

*The routed top of release 1.4, 1,900.80 x 1,833.30 um, with the four
655.20 um tiles in the south-east, the two block buffers standing at the
west edge and the drain buffers beside the process monitor's keep-out (drawn
on the working build, whose GDS equals that of run `release_1_4`).*

**Status: release 1.4, signed off.** Release 1.4 is commit d0694dc. It
lays both levels out again from RTL that holds release 1.3's dropped-frames
counter (the register DROPPED at 0x44, interface, section Dropped frames),
which release 1.3 had made in metal alone, and takes back what that layout
gave away: scan enable is timed at the test clock inside a stated tester's
window, scan enable and the resets are planned trees, every port buffer
stands at its pin, and the design places 85,809 cells against release
1.3's 87,404 (specification, section Release 1.4: layouts again, with the
change in the RTL).

## Closed and open

Closed: on commit d0694dc, `make signoff RELEASE=1` from a clean clone built
both levels from the sources and gave SIGNOFF PASS for `rotation_tile` and
`sunflower_pca` under the release bars, with the lock compared and the
committed views equal to the rebuilt ones, passed every own check and held
every exit criterion in that one run (run `release_1_4`). signoff/pending is
empty. The folded RTL and its synthesis are proved equal to release 1.3's
patched copy and its synthesis (`make fold-equivalence`). Sign-off times
scan enable as data in the shift mode, and the scan shift simulation fails
on any change of it outside 5 to 20 ns after the clk port's edge. The top's
repair buffers fell from 4,760 to 3,436, with 956 more in the planned scan
enable and reset trees, and the tile's from 2,094 to 1,116, with 370 in its
trees. Standard-cell power at full load fell from 86.169 to 85.990 mW, the
top's own cells from 9.329 to 9.252 mW. CI (`make ci`) took 8 minutes on
a clean clone of commit 9b11d04, in three lanes, with an empty home folder
(12 passed, 0 failed), and 14 minutes on one of d0694dc beside the release
run.

Release 1.3 (commit 28b6a2c) and release 1.2 (commit eefdb8b) stay buildable:
`git checkout 28b6a2c` (or `eefdb8b`), a fresh `build/` and `make signoff
RELEASE=1` rebuild them and run their sign-off (runs `release_1_3`,
`release_1_2`). The lock now holds release 1.3's bench, which those commits
keep as a patch, so their lock checks report `tb/` as changed, as those of
release 1.1 (commit 3aea379) and release 1.0 (commit cae5624) report the
limits that came later (runs `release_1_1`, `release_1_0`). Neither was
rebuilt on this release's machine.

Open, each written up in its run record:

- The design places 85,809 cells (16,260 a tile and 20,769 in the top, 1,326
  of them spare cells) against the about 80,000 placed cells of the
  requirements (specification, section Sizing, run `release_1_4`).
- Margins below release 1.3, each within 50 ps, with the cause in run
  `release_1_4`: tile setup +0.467 to +0.452 ns and hold +0.079 to +0.072 ns,
  top hold +0.077 to +0.070 ns, flat setup +0.367 to +0.357 ns and flat hold
  +0.091 to +0.055 ns. The top's setup rose from +0.692 to +0.951 ns.
- The top's hold buffers rose from 413 to 466: the pixel inputs' buffers now
  stand at their pins, beside the registers that take them, and their short
  paths need delay at the fast corner.
- Port buffers beyond 50 um of their pins: at placement, where the floorplan
  check holds them, four of the top's, named there with their reasons
  (`pix_tvalid`, `pix_tready` and `pix_tlast` up to 76 um, `scan_in[6]` at
  52 um); in the final top nine, since the clock tree's and repair's
  legalization moves five more chain ports in the channel's mouth to 51 to
  60 um. A tile's stand within 26.1 um.
- The top's static drop rose from 0.343% to 0.571% of VDD (limit 1.5%), its
  worst point in the channel between the tile columns beside the northern
  tiles; the cause was not
  traced further.
- Every repair and tree count moves with small changes of the netlist: a
  constraint that moved the tile's synthesis by 16 cells spread its clock
  tree from 63 to 72 mm of wire (run `release_1_4`).
- The tile's own equivalence proof checks glitches on gated clocks only on
  the netlist before the spare stage; the netlist with spares is proved with
  that rule off, since the rule's setting for spare registers is refused with
  the word-level reference (`tools/README.rst`).
- The bench's read that meets a drop places its request 1 ns after a clk
  edge, and its exact check assumes a read and a write raised together are
  carried out at the same clk edge (run `dropped_counter`).
- The metal-only qualification patches name nets that the release's layout
  made (`net4876`, `net4892` in the top's), so they apply to release 1.4's
  layouts alone; a patch written for another layout can name nets that exist
  there with another meaning, which the stage does not catch. The tile's
  router moved 29 nets beside the patch's own, three clock nets among them.
  A cure of an antenna by spare diode is still not exercised (run
  `eco_qualification`).
- The channels between the tiles hold no spare cluster; their cells lie up
  to 1,113 um from one.
- Three of the top's 30 drawn mutants survive (24, 25, 31) and two of its 20
  in control logic (93, 104), all in the tiles' direction ports and a drain
  arbiter's ready, as in release 1.3; one of the tile's 30 survives (12, a
  saturation bound of the rotation unit) and two of its 20 in control (101,
  108). None of them is reachable from the ports under the interface's rules
  (runs `one_unit_signoff`, `bench_additions`, `release_1_4`).
- The kit's density rules fail on every metal layer without fill, which is
  left to the chip: the merged top reads 30.0% Activ, 25.6% Metal1, 9.6% to
  13.3% on Metal2 to Metal5 and 9.7% on TopMetal1, against minimums of 35%
  (25% on TopMetal1). The kit's whole deck on the merged top as one layout
  finds only 1,536 off-grid pins inside the SRAM cells; LVS of the merged
  GDS as one layout was not run (run `release_1_4`).

The design has one rotation unit a tile and takes one pixel every 34 cycles,
which the requirements accept once trial synthesis sets the unit count (the
specification, section Trial synthesis). The RTL is frozen at commit 22c1bcc
(the specification, section RTL freeze): from there an RTL change needs a
reason from a report, a review or a failing test. Its one change since is
release 1.3's dropped-frames counter, folded into the RTL in release 1.4.

## Targets and results

Figures from run `release_1_4` (`make signoff RELEASE=1` on a clean clone of
commit d0694dc) unless another run is named; release 1.3's in parentheses.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, 133 MHz (7.518 ns), 5% OCV | setup met at the slow corner, hold at slow and fast | tile +0.452 ns setup (+0.467), +0.072 ns hold (+0.079); top +0.951 ns (+0.692), +0.070 ns (+0.077) | |
| Scan shift, 25 MHz, scan enable timed | setup and hold met; `scan_en` changes 5 to 20 ns after the clk edge | tile +13.69 ns, +0.072 ns; top +15.26 ns, +0.070 ns; the scan shift simulation asserts the window | |
| Flat timing over both levels | met | setup +0.357 ns (+0.367) at the slow corner, hold +0.055 ns (+0.091) at the fast one, each tile instance with its own parasitics | |
| Clock arrival of `clk` | port budgets count from the mean | 2.076 ns at the port registers (slow), tiles 1.920 to 1.926 ns, top's registers 1.872 to 2.144 ns | flat timing |
| Top outline | at most 3,600,000 um2 | 1,900.80 x 1,833.30 um, 3,484,737 um2 | |
| Pixel interval | at most 34 cycles | 34 | testbench `workload` |
| Level of the diagonal chain | at most 14 cycles | 14 (13 on levels 0 and 14) | testbench `latency` |
| Tile outline | square at 58% starting utilization, at most 429,300 um2 | 655.20 um, 429,287 um2, 57.4% of the rows at the floorplan | `one_unit` |
| Channels between tiles | at most 40 um | 39.84 and 39.90 um (floorplan check in CI) | |
| Port buffers at their pins | within 50 um | placed: all 121 of a tile (farthest 22.5 um), 235 of the top's 239, four named with their reasons (farthest 75.5 um); final: a tile's within 26.1 um, nine of the top's beyond 50 um (farthest 75.4 um); release 1.3: 102 of the top's beyond 300 um | floorplan check in CI |
| Scan enable and reset trees | at most a quarter above the fanout limit's least count | exactly the least count: top 621 and 335, tile 349 and 21 | |
| Repair buffers | fewer than release 1.3's, trees counted in | top 3,436 + 956 in trees (4,760), tile 1,116 + 370 (2,094) | `make count-placed` |
| Spare cells | sized for the next change, within reach | tile 4 clusters, 224 cells, every cell within 320 um; top 7 clusters, 430 cells, every cell outside the channels within 480 um, all whole | |
| Cells, estimated | 16,000 a tile, 16,000 in the top, 80,000 in all | 13,998 a tile, 15,301 in the top (synthesis); placed 16,260 a tile, 20,769 in the top, 85,809 in all (87,404) | |
| Static IR drop at the real feed points | 1.5% a level, 3% in all | tile 0.111%, top 0.571%; 0.682% in all (0.447%) | |
| DRC, LVS, antennas | clean | both levels clean; the stricter antenna deck finds nothing at either level; the kit's whole deck on the merged top finds only the SRAMs' own 1,536 off-grid pins; density rules fail without fill | |
| Power, full load (slow corner) | | tile 19.13 mW (19.16); top 86.25 mW with tiles and SRAMs (86.81) | |
| Standard-cell power, full load | below release 1.3 | 85.990 mW (86.169), the top's own cells 9.252 mW (9.329) | `make check-power` |
| Idle and quarter-load power, standard cells | at most 15% and 40% of full load | 11.1% and 34.1% | |
| Flops behind clock gates | at least 90% | 93.31% over the design, 92.39% in a tile, spare flops counted | |
| Mutants caught | 85% of 30, 70% of 20 in control | tile 97%, 90%; top 90%, 90% | |
| Coverage, lines and branches | 90% | tile 99.7%, 97.8%; top 99.5%, 99.0% | |
| Folded RTL and synthesis | equal to release 1.3's patched copies | both proved equivalent; a copy whose DROPPED steps by two fails | `make fold-equivalence` |
| Metal-only ECO on the release build | SIGNOFF PASS of each changed level with its base frozen | tile and top SIGNOFF PASS on release 1.4's layouts (digests of its manifest), no setup or hold lost; the three bad patches refused | `eco_qualification` |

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
steps and took 8 minutes on a clean clone of commit 9b11d04. Other
targets:

| Target | Result |
|---|---|
| `make synth-tile`, `make synth-top` | netlists under `build/tile/synth`, `build/top/synth` |
| `make tile-place`, `make tile-spares`, `make tile-groute` | the tile through placement, its spare cells or global route |
| `make tile-gds`, `make tile-views` | the routed tile's GDS, and its LEF, netlist, SDC, SPEF and Liberty at three corners under `build/tile/handoff` |
| `make top-gds`, `make top-views` | the routed top's GDS, and the same views under `build/top/handoff` |
| `make tile-eco`, `make top-eco` | an ECO round of repair and rerouting on the routed database; the top takes it by default (`TOP_FINAL=11_eco`), the tile when `TILE_FINAL=11_eco` is set |
| `make feed-points`, `make update-feed-points` | the grids' feed points for the static drop, checked against or written to `signoff/*.feeds.toml` |
| `make top-place`, `make top-spares`, `make top-groute` | the top through placement, its spare cells or global route; `TOP_WIDTH` and `TOP` build another outline in another folder for a comparison, and `KEEP_OVERFLOW=1` lets such a run go on past overflow |
| `make tile-metal-eco`, `make top-metal-eco` | a metal-only change of the released layout on its spare cells, from the patch in `ECO_TILE_PATCH` or `ECO_TOP_PATCH` (the qualification patches by default), under `build/eco`, after the base GDS's digest is checked against `ECO_MANIFEST`; `make eco-signoff-tile eco-signoff-top eco-checks` sign it off and run the own checks on it, `make metal-eco-reject` runs the three bad patches that the stage must refuse, and `make eco-base-digests` holds both rebuilt layouts to the manifest |
| `make tile-picture`, `make top-pictures` | the pictures in `doc/images` |
| `make handoff` | the tile's and the top's GDS, LEF, Liberty at three corners, netlist, SPEF per corner and SDC per mode under `build/handoff`, read back, with `manifest.txt` |
| `make update-views`, `make check-views` | the committed abstracts and timing models under `views/`, written or compared |
| `make count-tile` | the tile synthesized with its hierarchy, for the cells by module |
| `make count-placed` | the placed cells of both routed levels sorted by what put them there; a cell that is neither in the level's synthesized netlist nor of a known cause stops the count |
| `make trace-repair` | the repair and hold buffers of both routed levels by the tree they buffer and the stage that made them, in `build/counts/repair_*.log` |
| `make fold-equivalence`, `make fold-equivalence-reject` | the folded RTL and its synthesis proved equal to release 1.3's patched copy and its synthesis, which release 1.3's own make files build from commit 28b6a2c under `build/fold`; and the proof's own test, which passes only when a copy whose DROPPED steps by two fails |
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
| `tools/` | everything that names the team's tools |
| `signoff/` | sign-off configurations, locked limits, generated feed points and the pending list (empty) |
| `views/` | generated abstracts and timing models of both levels, which sign-off compares with the rebuilt ones |
| `doc/` | specification (with the floorplan, power grid, timing budgets and RTL freeze), interface, integration notes, design review, schedule table |
| `runs/` | the table of runs and a record of each run that decided something |
| `scripts/` | schedule generator, own checks, floorplan check, hand-off and exit criteria, stage stamps |
