Layout checks outside sign-off
==============================

Run ``layout_checks``, 2026-12-21: ``scripts/layout_extra_checks.sh`` (the
script behind ``make layout-checks``) of commit 498bf0e on the final GDS of
both levels, built by run ``post_release_signoff`` and equal by digest to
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
