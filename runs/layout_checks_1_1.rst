Layout checks of release 1.1
============================

Run ``layout_checks_1_1``: ``make layout-checks FULL=1`` of commit be55fcf
on the final GDS of both levels in the working build of commit 3aea379,
which is release 1.1's layout (``sunflower_pca.gds`` 28ed3f37..., as in the
release manifest; the tile's GDS is release 1.0's). None of these checks is
part of sign-off. The script is the one of run ``layout_checks`` with the
report folder fix of commit be55fcf: its first attempt on the new top wrote
no antenna report, because the decks take a relative report path from the
layout's folder and ``build/`` is a link. The run took 110 minutes.

::

    PASS antenna rotation_tile: 0 markers
    PASS antenna sunflower_pca: 0 markers
    REPORT full deck sunflower_pca: 1536 markers
      rule metal1_pin_Offgrid: 1536
      in cell RM_IHPSG13_1P_256x32_c2_bm_bist: 512
      in cell RM_IHPSG13_1P_256x64_c2_bm_bist: 1024
    LAYOUT CHECKS PASS

The stricter antenna deck finds nothing at either level, the standing block
buffers included. The kit's whole deck without density, on the top with the
tiles and SRAMs merged, finds the same 1,536 off-grid Metal1 pin shapes
inside the kit's own SRAM cells as on release 1.0's layout, and nothing in
the tiles or in the top's own cells and wires; standing the block buffers
turned R90 added none. They are listed, not waived.

Density without fill, which the chip must bring up:

============  =============  ==================  ============
Layer         rotation_tile  sunflower_pca       Kit's range
============  =============  ==================  ============
Activ         35.78%         30.01% (29.25%)     35% to 55%
GatPoly       19.47%         18.33% (19.74%)     at least 15%
Metal1        30.52%         25.54% (23.62%)     35% to 60%
Metal2        9.56%          10.54% (8.69%)      35% to 60%
Metal3        14.72%         13.38% (12.05%)     35% to 60%
Metal4        11.66%         13.67% (10.45%)     35% to 60%
Metal5        14.57%         9.80% (10.82%)      35% to 60%
TopMetal1     0.00%          9.75% (9.71%)       25% to 70%
============  =============  ==================  ============

Release 1.0's top in brackets. The smaller die packs the same cells more
densely, so Activ and Metal1 to Metal4 rose, but every metal layer stays
below the kit's minimum.
