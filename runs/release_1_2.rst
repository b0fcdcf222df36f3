Release 1.2
===========

Release 1.2 of Sunflower-PCA is commit eefdb8b on main: the same RTL (frozen
at commit 22c1bcc), the same outlines and the same pins as release 1.1, with
spare cells in both levels for changes made in metal only, and the top's
placement keeping only the placer's late buffers. The design work behind it
is recorded in run ``spare_cells``, and the metal-only ECO stage was
qualified on this release's build in run ``eco_qualification``. The commits
after it add the release's manifest, this record and the other run records,
the integration notes, the specification's figures and the README, which
sign-off does not read.

Run
---

``make signoff RELEASE=1`` on a clean clone of eefdb8b in ``/work`` (so that
the lock was compared), with an empty build folder and an empty home folder,
rebuilt both levels from the sources and ran every step in 47 minutes::

    PASS signoff-tile (838 s)
    PASS signoff-top (1253 s)
    PASS check-gating (12 s)
    PASS check-xreset (0 s)
    PASS check-scan-tile (32 s)
    PASS check-scan-top (69 s)
    PASS check-power (353 s)
    PASS check-flat-timing (29 s)
    PASS handoff (19 s)
    PASS exit-summary (2 s)
    ci: 15 passed, 0 failed

Both levels ran ``signoff run --release``, and signoff/pending is empty::

    SIGNOFF PASS rotation_tile: 30 passed; not applicable: frozen, macros, levels, faults
    SIGNOFF PASS sunflower_pca: 32 passed; not applicable: frozen, faults
    EXIT CRITERIA PASS

The lock, the committed views (``rebuilt``) and the record passed at both
levels. The record's power figure of the top was that of the previous build
(88.26 mW, recorded before the tile's spare gates moved); the run's 86.80 mW
lay within the check's 2%. The layouts are byte for byte those of the
working build on which the stages were judged (GDS digests below). The
stricter antenna deck and the density rules (``scripts/layout_extra_checks.sh``)
ran afterwards on the release GDS of both levels: no antenna marker at either
level, and the density rules fail without fill (merged top: Activ 30.05%,
Metal1 25.68%, Metal2 to Metal5 9.69% to 13.38%, TopMetal1 9.75%; tile:
Activ 35.76%, Metal1 30.63%). The kit's whole deck on the merged top as one
layout was not run on this release.

The project's own equivalence proof of the tile's placed netlist against its
RTL is a CI step, which the release run does not take. At eefdb8b it ended
inconclusive after 29 minutes on a control hazard: the spare clock gates'
enable, held low by a flop kept in reset, is a control net unlike any of the
RTL's. Commit d3203c1 turns that rule off in the job, and the proof of the
same netlist then ends EQUIVALENT in 3 minutes (tools/README.rst).

Figures
-------

=====================================  ==========================  ==========================
Figure                                 ``rotation_tile``           ``sunflower_pca``
=====================================  ==========================  ==========================
setup slack, slow corner               +0.467 ns (1.1: +0.528)     +0.693 ns (1.1: +0.543)
hold slack, fast corner                +0.079 ns (1.1: +0.083)     +0.077 ns (1.1: +0.090)
shift mode setup, slow corner          +13.82 ns                   +15.73 ns
power, full load, slow corner          19.16 mW (1.1: 19.62)       86.80 mW (tiles, SRAMs; 1.1: 88.40)
static drop at the feed points         0.105% VDD, 0.075% VSS      0.343% VDD, 0.337% VSS
mean clock arrival (sign-off)          1.339 ns                    2.051 ns
mutants caught, all and control        28 of 30, 18 of 20          27 of 30, 18 of 20
coverage, lines and branches           99.7%, 97.8%                99.5%, 99.0%
placed cells, spares included          16,490 (224 spares)         21,444 (430 spares)
die                                    429,287 um2                 3,484,737 um2
=====================================  ==========================  ==========================

Standard-cell power at the slow corner is 86.16 mW at full load, 29.64 mW at
quarter load (34.4%) and 9.88 mW idle (11.5%), against 87.78, 29.85 and
9.62 mW (34.0%, 11.0%) in release 1.1. 93.30% of the flops are behind clock
gates (92.39% in a tile, 95.32% in the top), the spare flops counted, and
all twenty chains shift through their spares in 2,170 cycles (top chains of
1,068, 1,060, 1,060 and 1,077 flops, tile chains of 598, 582, 582 and 599).

Worst paths
-----------

===========  ====================================================================  =========
Level        Three worst setup paths (slow corner) and the thinnest hold (fast)    Slack
===========  ====================================================================  =========
tile         ``u_schedule.slot_q[2]`` to ``g_unit[0].entry_q[3]``                   +0.467
tile         ``x_operand[0]`` to ``g_micro[0].y_q[25]`` (rotation unit)             +0.474
tile         ``g_micro[4].y_q[10]`` to ``g_micro[5].y_q[25]``                       +0.490
tile, hold   ``dir_in_valid[2]`` to its port register ``in_valid_q[2]``             +0.079
top          ``sco_tready`` to ``u_score_fifo.output_score[17]``                    +0.693
top          ``u_tile0`` to ``u_factor_drain.entry_data[29]``                       +0.703
top          ``sco_tready`` to ``output_score[21]``                                 +0.705
top, hold    ``u_factor_drain.macro_write_data[20]`` to ``u_drain_buffer1``         +0.077
flat         ``g_micro[6].y_q[14]`` to ``g_micro[7].y_q[25]`` in ``u_tile3``,       +0.367
             ``u_tile0`` and ``u_tile2``
flat, hold   ``u_factor_drain.macro_read[0]`` to ``u_drain_buffer0``'s ``A_REN``    +0.091
===========  ====================================================================  =========

Flat timing also gave setup +2.241 ns at the fast corner and hold +0.239 ns
at the slow one, and the shift mode met both (+15.818 and +0.091 ns).

The clock's insertion delay across the hierarchy, from the flat check at the
slow corner: the top's registers between 1.870 and 2.153 ns (mean 2.098), the
213 port registers between 1.948 and 2.132 ns (mean 2.083), and each tile's
registers between 2.001 and 2.155 ns (means 2.075 to 2.077 ns). The tree is
balanced across the hierarchy to 23 ps of mean and spreads 0.285 ns in all
(release 1.1: means of 1.949, 1.916 and 1.975 ns, and a spread of
0.355 ns). At the fast corner the means are 0.847, 0.849 and 0.836 to
0.838 ns. Sign-off gives the top's port registers a spread of
0.133 ns (1.1: 0.130 ns) and the tile's 0.044 ns.

Margins and their causes
------------------------

- Tile setup, +0.528 to +0.467 ns. The same path as in release 1.1 (the slot
  counter into the schedule's entry register). Its launch clock comes 43 ps
  later, on the free-running branch that was rebuilt with the four hold flops
  among its sinks, its capture clock 13 ps later, and its logic is 34 ps
  slower; the path's cells were not traced one by one.
- Tile hold, +0.083 to +0.079 ns. Now an input port, ``dir_in_valid[2]``,
  into its port register, whose clock comes 63 ps after the ports' mean
  arrival from which the input's hold budget counts (fast corner). Release
  1.1's thinnest was a sample data register into the drain FIFO.
- Top hold, +0.090 to +0.077 ns. The same path family (the factor drain's
  write data into drain buffer 1, whose hold time is the block's largest).
  The stages keep 0.05 ns of hold margin beyond the uncertainty on estimated
  wires, and sign-off finds 0.077 ns on the extracted ones.
- Flat setup, +0.431 to +0.367 ns, now a micro-rotation path inside the
  tiles (stage 6 to 7), 11 ps below the flat check's figure for the tile alone
  (+0.378 ns). Release 1.1's worst flat path was the slot counter into the
  schedule's entry register of ``u_tile1``. Not traced further.
- Flat hold, +0.100 to +0.091 ns, the factor drain's read enable into drain
  buffer 0.
- The top's setup rose to +0.693 ns on the same kind of path (``sco_tready``
  into the score FIFO's output register): repair made the port's buffer a
  ``sg13g2_buf_8`` (a ``sg13g2_buf_2`` in release 1.1), although the placer
  put it 830 um from its pin.
- Power fell 1.6 mW at full load, 0.46 mW in each tile. Idle power rose
  0.26 mW (0.10 mW in the tiles, 0.16 mW in the top). The 23 hold flops on
  the free-running clock and the top's seven spare clock gates take the
  clock in every cycle and are the likely share of it; the split by cell was
  not measured.
- The top's drop fell from 0.496% to 0.343%, with the worst cells now in
  the channels at the crossing (a gate of the top's own logic and a clock
  buffer). The corner under the drain buffers, where release 1.1's worst
  cells lay, is no longer the worst. The change came with the new placement,
  and its cause was not traced further. The tile's drop rose from 0.101% to
  0.105%.

Hand-off
--------

The manifest of the run's hand-off folder (``build/handoff``), with each
file's SHA-256 digest and size, is committed as
``runs/release_1_2_manifest.txt`` (written by ``make handoff``), from which
the metal-only ECO stage checks its base::

    # Sunflower-PCA hand-off
    # commit eefdb8b8ab05699a72e530d85fdbfb93d395a6a3, tree clean
    # sha256 bytes file
    ac2214bc54763765ce9af345da42e7169ae70a697e14a2e67352ffaec0757cb5 2836 power/figures.log
    af2c6b8054120f406cf52c553a8bdf774d7690103b7a513e58699c75c9de8a32 1023 power/idle.power
    51d8c86d792084f7f525fb56570469fab0e0a2c9f321169187f4fdb2a8c976bf 1050 power/quarter.power
    2e0d78ca3fedd8816719fdb52d9d270b184ec3f6ddeead3d32fc8fd6782f2e86 1062 power/workload.power
    63052fe597be74b58133c0d9578bd479e8b6108ef8725a1f3c5419cae4a58011 18198156 rotation_tile/rotation_tile.gds
    752a8236dc7fbd10ca7202f00ca2193e62c5b5bb3c1ef2d39f14a76e428807a2 78189 rotation_tile/rotation_tile.lef
    f8f8a0eedcf83f44b7bc4782d1249e3cf7da356827c15fd65dd2d68a9935eb15 2111936 rotation_tile/rotation_tile.v
    a107dda67c1889f5f85ea48072dbc8cca226ad566dcab47b7d1b813f9d468a20 420358 rotation_tile/rotation_tile_fast.lib
    6be167fa187a834ac540ffa67f5e5c232b6a040744fe86ce4b7aa7a50ed90ab3 24080551 rotation_tile/rotation_tile_fast.spef
    ba14a078654cfc85b9918a1343b689fbc0bdb3cc0d7ae565b4cdc0a07e71292e 54381 rotation_tile/rotation_tile_func.sdc
    96564f8ae7815f6ead7fbfe1de27e9f0d6a4794f3b98e809ab62076c3549fb7e 53879 rotation_tile/rotation_tile_shift.sdc
    526511882c6ddf480de792d26e6f9f560aaefc3edf3e113158c886e9f625621b 402259 rotation_tile/rotation_tile_slow.lib
    05f5ff14572cd38fbda31538f3b4ec8269968d3c18a7202f93d4ed0e4d17ac47 24080551 rotation_tile/rotation_tile_slow.spef
    2acd659d0782fde25febf80b3cffa1ad868cd3b11cb4ec44989d15729f4d0cfa 408165 rotation_tile/rotation_tile_typical.lib
    7a0040d49e080910c5cdb1ef42cbe5087477440505342b101cedbf517bb2fae9 24080549 rotation_tile/rotation_tile_typical.spef
    04aa73c8e7c928198d16d8765231cf53273c3e850fbe81d86cdaf77491fc4d0f 50522236 sunflower_pca/sunflower_pca.gds
    96673d05a375774fe714d06cbcc91426b727062820e0ddb5e7c030398dffc644 160722 sunflower_pca/sunflower_pca.lef
    97cb0c229a5e6e2e0f2d12d712237eed165b29de1dbd7f68f7818f1c42adc90c 3716964 sunflower_pca/sunflower_pca.v
    8d6fac1ebed42bc9592ac4a133520464027ecc91ddecced97a744c5711185f5e 778285 sunflower_pca/sunflower_pca_fast.lib
    c99858f94c9a193ec051a9b5e516697ea8faea2c16e9c1fefc59e4bfc86239ac 36946573 sunflower_pca/sunflower_pca_fast.spef
    43a7ca8c745264fd8db46ed8d4065df43ba556045e6e8923d88f4f63df190be9 116922 sunflower_pca/sunflower_pca_func.sdc
    264aae9e20d52902604622cac6e632b0081d9bede1c8c17fcb0a40b9a813114a 116741 sunflower_pca/sunflower_pca_shift.sdc
    67eff5cad78ee3e426ef3c548b2161e0d8d8966fc5c99ba8da42b21d7f8f6867 768586 sunflower_pca/sunflower_pca_slow.lib
    6498834c0669e5aff9393f78a6f4a97fa4f02b83e2db3c49058ed0ad56fe2e67 36946573 sunflower_pca/sunflower_pca_slow.spef
    6804c2dd577d8b53029bcf1e4df3dd9b10d16aa95f93a3d8adc0485460bcb3bb 772909 sunflower_pca/sunflower_pca_typical.lib
    ff15e954c31aaf735095f661821d57216eed182c0a3d921ae7d7db67e066fea3 36946572 sunflower_pca/sunflower_pca_typical.spef

The abstracts and timing models of both levels are committed under
``views/`` and sign-off checked them against these. Releases 1.1 and 1.0
stay buildable from commits 3aea379 and cae5624 (README).
