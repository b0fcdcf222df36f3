Layout checks outside sign-off
==============================

Run ``layout_checks``, 2026-12-21: ``scripts/layout_extra_checks.sh`` (the
script behind ``make layout-checks``) of commit 498bf0e on the final GDS of
both levels, with ``FULL=1`` for the whole deck on the top, built by run
``post_release_signoff`` and equal by digest to
release 1.0's (``rotation_tile.gds`` 04c24b94..., ``sunflower_pca.gds``
db4b881a..., the top with its tiles and SRAMs merged). None of these checks
is part of sign-off, and the sign-off verdicts do not depend on them.

Antennas, stricter deck
-----------------------

The kit's antenna deck lets a diode protect every gate of its net, even
where only a metal above the gate's own layer joins them. The script writes
a stricter copy at run time: each layer's metal counts in a gate's ratio
unless the net, joined up to that layer, already reaches more than 0.16 um2
of diode. The tiles' abstracts carry each pin's gate and diffusion areas,
and each tile input has a diode by its pin, so this is the check that the
top's nets into the tiles meet the rule in the merged layout.

::

    PASS antenna rotation_tile: 0 markers
    PASS antenna sunflower_pca: 0 markers

The tile took about 5 minutes and the merged top about 17. Seen to fail: a
GDS with one transistor gate under a 100 x 100 um Metal1 plate and no diode
gave 7 markers (Ant.b on Metal1 to TopMetal2, one per cumulative step) and
``LAYOUT CHECKS FAIL``.

Density
-------

The block carries fill cells but no metal or active fill, which is left to
the chip, so the kit's density rules are reported, not judged (75 seconds for the
tile and 991 for the top):

============  =============  =================  ============
Layer         rotation_tile  sunflower_pca      Kit's range
============  =============  =================  ============
Activ         35.78%         29.25%             35% to 55%
GatPoly       19.47%         19.74%             at least 15%
Metal1        30.52%         23.62%             35% to 60%
Metal2        9.56%          8.69%              35% to 60%
Metal3        14.72%         12.05%             35% to 60%
Metal4        11.66%         10.45%             35% to 60%
Metal5        14.57%         10.82%             35% to 60%
TopMetal1     0.00%          9.71%              25% to 70%
============  =============  =================  ============

Every metal layer is below the kit's minimum at both levels, and the top's
Activ too. The chip's fill must bring them up and leave the process
monitor's keep-out empty (the integration notes, section Known limitations).

The whole deck on the merged top
--------------------------------

Sign-off's DRC of the top takes the tiles and SRAMs as black boxes. With
``FULL=1`` the script also runs the kit's whole deck without density, in
four parts, on the top's GDS with the tiles and SRAMs merged. It took 137
minutes, most of it in the deck's maximal rule set, which found nothing:

::

    REPORT full deck sunflower_pca: 1536 markers in 1 reports
      rule metal1_pin_Offgrid: 1536
      in cell RM_IHPSG13_1P_256x32_c2_bm_bist: 512
      in cell RM_IHPSG13_1P_256x64_c2_bm_bist: 1024

Every marker is a Metal1 pin shape off the manufacturing grid inside the
kit's own SRAM cells, which the block places as delivered; the "1 reports"
is the kit's one merged report file, a count that the script no longer
prints. No marker lies in the tiles or in the top's own cells and wires. The
markers are listed here, not waived: they belong to the kit's SRAM layouts,
and the chip's DRC meets them wherever those SRAMs are placed.
