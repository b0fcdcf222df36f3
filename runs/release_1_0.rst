Release 1.0
===========

Release 1.0 of Sunflower-PCA is commit cae5624 on main: one rotation unit a
tile, one pixel every 34 cycles, the RTL frozen at commit 22c1bcc, and the
top with its ECO round. The commits after it add only this record, the run
records and the README's figures.

Runs
----

- ``make signoff`` on a clean clone of cae5624 (run ``one_unit_clean``):
  both levels rebuilt from the sources, SIGNOFF PASS for ``rotation_tile``
  and ``sunflower_pca``, every own check passed, the hand-off built and read
  back, and the exit criteria held, in 77 minutes.
- ``signoff run --release`` on each level, on a build of the same commit in
  the working folder: ``SIGNOFF PASS rotation_tile: 29 passed`` and
  ``SIGNOFF PASS sunflower_pca: 32 passed``, with the committed views equal
  to the rebuilt ones and the figures within the record's tolerance.
  signoff/pending is empty, so nothing stood open.

Hand-off
--------

The manifest of the clean run's hand-off folder (``build/handoff``), with
each file's SHA-256 digest and size:

::

    # Sunflower-PCA hand-off
    # commit cae56241e418355650b0129f23859cf5c2d16074, tree clean
    # sha256 bytes file
    cf7bc282efbc42e6db386e7c54339ab6a8b32f35b890a28489fa77b0166e039b 2836 power/figures.log
    b03be9e525f822d734de0e2d3d39304a07cda23a5a1436cc580af8ae22163941 1023 power/idle.power
    4c1e0930baf942449acdd369d587ce9e93a93892fbfcb6d23e107875ea108588 1050 power/quarter.power
    3779c552da30e683035bec9cddffa0e63fe249b0adfe7145efc49cb2bd96ae30 1062 power/workload.power
    04c24b94e43037f7150863072d71155e40292774e6358cc6f97e32f2c5ac88da 18044730 rotation_tile/rotation_tile.gds
    672a0fc76b05166bd0860370734c3fa70855160f7d64958552a7ede4abf06b50 77718 rotation_tile/rotation_tile.lef
    7473f1fabf68d829bd29906d5012665c18843ec5d3bc27738f7de4c2893f334b 2095951 rotation_tile/rotation_tile.v
    6de249c0151f373ad794fe8bd84a241b0e6d1c0d45ba9907559d63987a82144b 406404 rotation_tile/rotation_tile_fast.lib
    b1aed2a4542c49f6ac77b7d59f0f537260ad3b8d671b72e8ae6f5790828b2631 23813457 rotation_tile/rotation_tile_fast.spef
    61aec2bbccebf46030266f44539726853f57e87de21f449606e9b2b732c2b401 54127 rotation_tile/rotation_tile_func.sdc
    bc9809d1a1fdb2bf58d906b288a5d3d9613a34d9fa1d1414c9ee2a6d50380919 53629 rotation_tile/rotation_tile_shift.sdc
    e03ff1152eefeb08e51a973110e0d43acd8d734104a9114e076bc28175c77368 401539 rotation_tile/rotation_tile_slow.lib
    66a9b35d59e5845e79512780823c151ca3c88ae76c9f2f74eaebfed362a2ad1e 23813458 rotation_tile/rotation_tile_slow.spef
    474e4c9650b3c3b56bd86bd8c009969bd5f0f276642827a011ab7e122cebbbb4 405436 rotation_tile/rotation_tile_typical.lib
    5c0f388f439e05c84061dab6f2fc980a6a150dcfe8ab55dcc42e086503ad06ff 23813457 rotation_tile/rotation_tile_typical.spef
    db4b881af610119c9620948f98270db98bdb5aaffac5932f7e5af1f2c854e985 52169822 sunflower_pca/sunflower_pca.gds
    6cd4f8dc9305eee4a8d68a2b909fb16b921461f074ff8f82bd3af76ee4d52e68 163777 sunflower_pca/sunflower_pca.lef
    0f9e97557e6454a58e0932cbbff7d14dc0e471720d8d7648f27619030eedeb53 3878339 sunflower_pca/sunflower_pca.v
    ec9d374199859703ff618edd1c958e1a8acfc4b487b2622ffcaa436cede0832f 766319 sunflower_pca/sunflower_pca_fast.lib
    599909890425ec7b87a62ec792b6bd446f56f3cfe45269a14b5ab6c56b43af1b 33280540 sunflower_pca/sunflower_pca_fast.spef
    a270a743e4bf96bbd62d88da21be1a4fbd221e4062ce7b8a81f8c10052044f80 115482 sunflower_pca/sunflower_pca_func.sdc
    bded8baba7d2bb025cb11b58b9f0d98de0c9ea90907ac741bdf633c23e5847a9 115301 sunflower_pca/sunflower_pca_shift.sdc
    5a8abed5f3e8ad7851f8635490dc1ed420214a41b9487a87042e999736e97317 764455 sunflower_pca/sunflower_pca_slow.lib
    599909890425ec7b87a62ec792b6bd446f56f3cfe45269a14b5ab6c56b43af1b 33280540 sunflower_pca/sunflower_pca_slow.spef
    b03ccb6f79874128acf53473d3a78ba4c90315c92ee38ca09095119f68758c18 767077 sunflower_pca/sunflower_pca_typical.lib
    599909890425ec7b87a62ec792b6bd446f56f3cfe45269a14b5ab6c56b43af1b 33280540 sunflower_pca/sunflower_pca_typical.spef

The abstracts and timing models of both levels are committed under
``views/``, and sign-off checked them against these. The GDS, SPEF and
netlists stay build products. The power figures and the reports of the three
bench runs that produced them are under ``power/``.
