Release 1.3
===========

Release 1.3 of Sunflower-PCA is commit 28b6a2c on main: release 1.2's
layouts, rebuilt from the frozen RTL, bench and scripts, with the top changed
in metal alone to add the register DROPPED (0x44). The change's RTL and bench
are patches applied to a copy of the sources, and its layout patch takes
spare cells of the released top (run ``dropped_counter`` gives the change,
its plan by function and its trials). The commits after it add the
release's manifest, the picture of the change, this record and the other
records, the integration notes and the README, which sign-off does not read.
The design review's findings on release 1.2's spare cells and metal-only
stage and on this release's counter are R26 to R36.

Run
---

``make signoff RELEASE=1`` on a clean clone of 28b6a2c in ``/work`` (so that
the lock was compared), with an empty build folder and an empty home folder,
rebuilt release 1.2's layouts from the sources, applied the change and ran
every step. It ran twice. The first run took 44 minutes on the build machine
and passed every step; that machine was then replaced, and its build folder
and logs went with it. The second run, on the replacement machine of the
same kind, took 30 minutes, and every figure and excerpt below is from it::

    PASS tile-gds (27 s)
    PASS tile-views (5 s)
    PASS top-gds (66 s)
    PASS top-views (12 s)
    PASS eco-base-digests (2 s)
    PASS feed-points (6 s)
    PASS signoff-tile (509 s)
    PASS top-metal-eco (22 s)
    PASS change-synth (15 s)
    PASS signoff-change (793 s)
    PASS eco-check-gating (8 s)
    PASS change-check-xreset (0 s)
    PASS eco-check-scan-tile (11 s)
    PASS eco-check-scan-top (39 s)
    PASS change-check-power (268 s)
    PASS eco-check-flat-timing (17 s)
    PASS handoff (7 s)
    PASS exit-summary (1 s)
    ci: 18 passed, 0 failed

The two runs' hand-off manifests are equal file for file, digests and sizes,
power figures included (``runs/release_1_3_manifest.txt``): the rebuild
repeats on another machine byte for byte.

The tile ran ``signoff run --release`` with its own configuration and the
changed top with the change's, ``signoff/sunflower_pca_dropped.toml``, whose
levels check found the tile's passing run on the same GDS. signoff/pending
is empty::

    PASS build/tile/final.gds is rotation_tile/rotation_tile.gds of runs/release_1_2_manifest.txt
    PASS build/top/final.gds is sunflower_pca/sunflower_pca.gds of runs/release_1_2_manifest.txt
    SIGNOFF PASS rotation_tile: 30 passed; not applicable: frozen, macros, levels, faults
    SIGNOFF PASS sunflower_pca_dropped: 33 passed; not applicable: faults
    EXIT CRITERIA PASS   (checkout: commit 28b6a2ce5e55, tree clean)

The change's ``frozen`` check found no change of ports, pins, outline or
base layers (TopVia1 to TopMetal2 each with 0 changes), and its goals read
0 cells added, removed, resized and moved, with 235 nets rerouted. The lock,
the committed views (``rebuilt``, the changed top's against ``views/``) and
the record passed at both levels; the change's record compares the figures
of the rehearsal (commit 84db3e4), and every recorded figure came out as
recorded.

Both rebuilt layouts of release 1.2 had the GDS digests of its manifest
(``make eco-base-digests``), and the metal-only stage checked the top's
again before it applied the patch. The changed layout is byte for byte the
rehearsal's on the working build (GDS digest below), whose figures the
record check compared.

Rehearsal
---------

``make signoff`` with ``--record`` on the working build, from commit
bb74ed6, recorded the change's figures (commit 84db3e4). Both levels gave
SIGNOFF PASS, but its exit criteria failed: the flat timing step's
target-specific handoff folders reached its prerequisites, and the release's
view rules wrote the base top's views into the changed top's folder, so the
flat timing checked the base top and the hand-off gathered its views. The
exit criteria caught it, as the inputs of the power and sign-off runs had
changed since those runs. Commit 28b6a2c gives the flat timing variables of
its own; after the changed top's views were written again, the flat timing,
the hand-off and the exit criteria passed on the working build. The release
run above is the first whole run with the fix.

Figures
-------

=====================================  ==========================  ==========================
Figure                                 ``rotation_tile``           ``sunflower_pca_dropped``
=====================================  ==========================  ==========================
setup slack, slow corner               +0.467 ns (as 1.2)          +0.692 ns (1.2: +0.693)
hold slack, fast corner                +0.079 ns (as 1.2)          +0.077 ns (as 1.2)
shift mode setup, slow corner          +13.82 ns                   +15.72 ns (1.2: +15.73)
power, full load, slow corner          19.16 mW                    86.81 mW (tiles, SRAMs; 1.2: 86.80)
static drop at the feed points         0.105% VDD                  0.343% VDD
mean clock arrival (sign-off)          1.339 ns                    2.052 ns (1.2: 2.051)
port registers' spread (sign-off)      0.044 ns                    0.134 ns (1.2: 0.133)
mutants caught, all and control        28 of 30, 18 of 20          27 of 30, 18 of 20
coverage, lines and branches           99.7%, 97.8%                99.52%, 99.01%
synthesized cells                      13,998                      15,273 (1.2: 15,268)
placed cells, spares included          16,490 (224 spares)         21,444 (430 spares, 112 taken)
wire length                            630,702 um                  1,845,309 um
=====================================  ==========================  ==========================

The tile's figures are release 1.2's, as its GDS is. The top's changes are
those of the change and its new wires (run ``dropped_counter`` gives each
cause): the rerouted nets add wire and move some clock leaves of the
register port by a few picoseconds, hence the port registers' spread and the
mean arrival. Standard-cell power at the slow corner, from the patched
bench's runs on the changed netlist, is 86.169 mW at full load (the top's
own cells 9.329 mW), 29.645 mW at quarter load (34.4%) and 9.886 mW idle
(11.5%), against 86.16, 29.64 and 9.88 mW in release 1.2. 93.30% of the
flops are behind clock gates (92.39% in a tile), and all twenty chains
shift through their spares, DROPPED's flops among them, in 2,170 cycles
(top chains of 1,068, 1,060, 1,060 and 1,077 flops). The four-state reset
check on the patched RTL passed (579 clk and 218 ``reg_clk`` edges).

The survivors of the top's mutants are 24, 25 and 31, and 93 and 104 in
control logic: the tiles' direction ports (``direction_port.sv`` lines 90,
113 and 173) and a drain arbiter's ready, logic that release 1.2 already
had. No mutant of this draw fell in the new register; the one drawn there in
run ``dropped_counter`` was caught.

Worst paths
-----------

===========  ====================================================================  =========
Level        Worst setup path (slow corner) and thinnest hold (fast)               Slack
===========  ====================================================================  =========
tile         ``u_schedule.slot_q[2]`` to ``g_unit[0].entry_q[3]``                   +0.467
tile, hold   ``dir_in_valid[2]`` to its port register ``in_valid_q[2]``             +0.079
top          ``sco_tready`` to ``u_score_fifo.output_score[17]``                    +0.692
top, output  ``u_factor_drain.fac_tdata[3]`` to ``fac_tdata[3]``                    +1.106
top, hold    ``u_factor_drain.macro_write_data[20]`` to ``u_drain_buffer1``         +0.077
flat         a path inside a tile (the check's inside figure; not traced)           +0.367
flat, hold   a path in the top, not inside a tile nor at its ports (not traced)     +0.091
===========  ====================================================================  =========

The change's read paths end at the read data register, the nearest at
``reg_rdata[8]`` with +0.711 ns (run ``dropped_counter``). Flat timing over
both levels, each tile with its own parasitics, gave setup +0.367 ns at the
slow corner and hold +0.091 ns at the fast one, and the shift mode met both
(+15.813 and +0.091 ns); the top on the tiles' models gave +0.662 ns there.
The clock's mean arrival at the slow corner is 2.084 ns at the 213 port
registers (1.947 to 2.137 ns), 2.099 ns over the top's registers (1.870 to
2.154 ns) and 2.075 to 2.077 ns in the tiles.

Layout checks
-------------

``scripts/layout_extra_checks.sh`` on the second run's GDS of the tile and of
the changed top, merged with its tiles and SRAMs, in 453 s::

    PASS antenna rotation_tile: 0 markers
    PASS antenna sunflower_pca: 0 markers
    REPORT density sunflower_pca (no fill in the block):
      Activ 30.05%, Metal1 25.68%, Metal2 10.75%, Metal3 13.25%,
      Metal4 13.43%, Metal5 9.71%, TopMetal1 9.75%   (minimums 35%, 25% on TopMetal1)
    LAYOUT CHECKS PASS

The stricter antenna deck finds no marker at either level. The density rules
fail without fill, as in release 1.2: the tile reads its Activ 35.76% and
Metal1 30.63% again, and the top's range over Metal2 to Metal5 moved from
9.69% to 13.38% to 9.71% to 13.43% with the new wires. The
kit's whole deck on the merged top as one layout was not run on this
release.

Hand-off
--------

The manifest of the run's hand-off folder (``build/handoff``), written by
``make handoff``, is committed as ``runs/release_1_3_manifest.txt``. Its
tile files are release 1.2's byte for byte; the top's GDS, netlist, SPEF,
Liberty and SDC are the changed top's, and its LEF is release 1.2's. The
changed top's GDS digest is
``1e267425d1e8b8db8514d1fe3e1b970b3b7e9141d011e9cb06fce98dfda39902``, that of
the rehearsal's on the working build as well. Release 1.2 stays buildable
from commit eefdb8b, and on later commits ``make tile-gds top-gds`` build its
layouts, which ``make eco-base-digests`` holds to its manifest.
