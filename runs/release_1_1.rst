Release 1.1
===========

Release 1.1 of Sunflower-PCA is commit 3aea379 on main: the same RTL (frozen
at commit 22c1bcc) and the same tile layout as release 1.0, with the top in
a 1,900.80 x 1,833.30 um outline (3,484,737 um2, 13.3% below release 1.0's
4,017,327 um2) and both levels' timing views on each corner's wires. The
design work behind it is recorded in run ``area_recovery``. The commits after
it add only this record, the run records, the integration notes, the
README's figures and a fix of the layout checks' report folder (commit
be55fcf), which sign-off does not run.

Run
---

``make signoff RELEASE=1`` on a clean clone of 3aea379 in ``/work`` (so that
the lock was compared), with an empty build folder and an empty home
folder, rebuilt both levels from the sources and ran every step in 56
minutes::

    PASS signoff-tile (955 s)
    PASS signoff-top (1580 s)
    PASS check-gating (14 s)
    PASS check-xreset (1 s)
    PASS check-scan-tile (33 s)
    PASS check-scan-top (95 s)
    PASS check-power (379 s)
    PASS check-flat-timing (26 s)
    PASS handoff (17 s)
    PASS exit-summary (3 s)
    ci: 15 passed, 0 failed

Both levels ran ``signoff run --release``. signoff/pending is empty, so
nothing stood open::

    SIGNOFF PASS rotation_tile: 30 passed; not applicable: frozen, macros, levels, faults
    SIGNOFF PASS sunflower_pca: 32 passed; not applicable: frozen, faults
    EXIT CRITERIA PASS

The lock, the committed views (``rebuilt``) and the record passed at both
levels (25 and 26 figures within tolerance). A whole ``make layout-checks
FULL=1`` ran afterwards on the same layouts in the working build (run
``layout_checks_1_1``).

Figures
-------

=====================================  ==========================  ==========================
Figure                                 ``rotation_tile``           ``sunflower_pca``
=====================================  ==========================  ==========================
setup slack, slow corner               +0.528 ns                   +0.543 ns
hold slack, fast corner                +0.083 ns                   +0.090 ns
shift mode setup, slow corner          +13.77 ns                   +16.02 ns
power, full load, slow corner          19.62 mW                    88.40 mW (tiles, SRAMs)
static drop at the feed points         0.101% (VDD)                0.496% (VSS), 0.456% (VDD)
mean clock arrival (sign-off)          1.379 ns                    1.884 ns
mutants caught, all and control        28 of 30, 18 of 20          27 of 30, 18 of 20
coverage, lines and branches           99.7%, 97.8%                99.5%, 99.0%
die                                    429,287 um2                 3,484,737 um2
=====================================  ==========================  ==========================

Flat timing over both levels gave setup +0.431 ns at the slow corner and
hold +0.100 ns at the fast one. Standard-cell power is 87.78 mW at full load,
29.85 mW at quarter load (34.0%) and 9.62 mW idle (11.0%). 93.37% of the
flops are behind clock gates, and all twenty chains shift. Under the
release bars the tile's mutants are judged by its main bench alone: mutant 7
(stage 5's clock gate held open, which changes only power) was set aside by
rule and redrawn, and 8 (the drain FIFO's port-register enable) and 12 (the
negative saturation value) survive; the tile bench catches 8 (run
``bench_additions``). The top's survivors are 24, 25 and 31 and, in control,
93 and 103, analysed in run ``one_unit_signoff``.

Hand-off
--------

The manifest of the run's hand-off folder (``build/handoff``), with each
file's SHA-256 digest and size. The tile's GDS, abstract and netlist are
release 1.0's, file for file.

::

    # Sunflower-PCA hand-off
    # commit 3aea3794a8b6616445dbe1ffada17496384a466e, tree clean
    # sha256 bytes file
    b172505422e6b9a557f180a5f56859e7a44e513e96b38642a980b0738cb67375 2836 power/figures.log
    322f6d8601ef81637595a6b11b415401b479908f125c158bf5cfe8c979a5eaab 1023 power/idle.power
    b6f5788d29a93e5c259660beb49343c1156bf1ffedf30b22e990727e094877e7 1050 power/quarter.power
    f4a1fc0fb7a3ad51b594d565e9e2173835e5bd86e681e96d9bf64ac1b8a50647 1062 power/workload.power
    04c24b94e43037f7150863072d71155e40292774e6358cc6f97e32f2c5ac88da 18044730 rotation_tile/rotation_tile.gds
    672a0fc76b05166bd0860370734c3fa70855160f7d64958552a7ede4abf06b50 77718 rotation_tile/rotation_tile.lef
    7473f1fabf68d829bd29906d5012665c18843ec5d3bc27738f7de4c2893f334b 2095951 rotation_tile/rotation_tile.v
    7831e199602139faef6d281c59b89b6479bb1a9be371e165ec83077eae10f689 409303 rotation_tile/rotation_tile_fast.lib
    473e392b776969e41d97cae3ecfc87d118f0bb348023ed9395661e0667c88c6c 23813460 rotation_tile/rotation_tile_fast.spef
    c8c52dc3eafef2a29ad5904702ac47bb1204b5af493375859b7b0f72bb6025ab 54381 rotation_tile/rotation_tile_func.sdc
    bd1023180c1c9f29864639377a15260a19dfcfca481498ec94ab119eb46b1eea 53879 rotation_tile/rotation_tile_shift.sdc
    dd872a4670243bb3e629e12f55a14fc80ecf41495c24274ef80b6b03e81f1d26 401323 rotation_tile/rotation_tile_slow.lib
    9abe038f59614371bd6185b51d66dfd7998090528bfb8522d4bf5a4918a74b94 23813461 rotation_tile/rotation_tile_slow.spef
    e664927e1637defc258804c4c2e6a5971f4374f39d7ac17abfbcf20b6b067459 405716 rotation_tile/rotation_tile_typical.lib
    fe201f96f26e2433dc4d742f073b1ef9fb1899877632a6b339cd17f244296b27 23813459 rotation_tile/rotation_tile_typical.spef
    28ed3f3734be2f5b01c29cc57600d22b03aca76d5ce8602c68450441613faeca 51099954 sunflower_pca/sunflower_pca.gds
    89ba01eed7e2b19947c7e5e84a1fa26f8f4220c499a735fb24b23abee0c07d5e 164585 sunflower_pca/sunflower_pca.lef
    f4b4d3b91a30e72289ba996af5adfc12549b1d39bbbc46dbdfe9282e95b82754 3697762 sunflower_pca/sunflower_pca.v
    7dbf84f7fc52f07d1ec7c1fabac99a12fd4e893e3a8c33aaf7a8192eedd65651 780221 sunflower_pca/sunflower_pca_fast.lib
    53759d2d00fc509dd9a9bd1a7bea3bb843724814e4bea8add033098c03baddd7 36967546 sunflower_pca/sunflower_pca_fast.spef
    095a4d99b71be29d71fc3e5d65eb63c3c5f976463f795bb72a32c731798ef062 114766 sunflower_pca/sunflower_pca_func.sdc
    a5559e86d98a7b5deca86a4ef2d7b5ef041125450ffb0458854f0275064f25eb 114585 sunflower_pca/sunflower_pca_shift.sdc
    3bd28298b4a3cdf55aff2436a39382067f6184dc8e851cf1f5255d79db105717 765195 sunflower_pca/sunflower_pca_slow.lib
    bd4daa3e350d2a6fee90eb726e18016b68e4863559ab7af8ccef4dbc13d8f10f 36967546 sunflower_pca/sunflower_pca_slow.spef
    9abe1976039d913fef198cc8b2d654e2ce1bc8fdacdd1d4581fc2d6d2fe517c9 771104 sunflower_pca/sunflower_pca_typical.lib
    22ebab322ba605a98685e9eaec60f7b002c78fef45acf1fedc19df78e2f2cce1 36967545 sunflower_pca/sunflower_pca_typical.spef

The abstracts and timing models of both levels are committed under
``views/`` and sign-off checked them against these. Release 1.0 stays
buildable from commit cae5624 (README).
