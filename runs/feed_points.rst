Static drop at the real feed points
===================================

Runs ``feed_points``: ``signoff run signoff/NAME.toml --only power,ir -j 4``
on the tile and then the top, with the feed points of
``scripts/feed_points.tcl`` included, on the routed layouts of commit
75801a3's flow (846.72 um tile), at the typical corner and again at the slow
one.

The whole runs before fed each grid over all its supply pins, which shows
little. A tile is fed only where the top's TopVia1 arrays land on its Metal5
pins, and the top only where the chip's TopMetal2 straps cross its TopMetal1
straps. For the tile the script found 297 via arrays of 8 cuts on each net
over every instance. The instances are mirrored, so the vias fall at two
sets of places; ``u_tile0``'s leave up to 65.1 um of Metal5 beyond the last
via, ``u_tile1``'s 63.9 um, so the tile is analysed with ``u_tile0``'s. For
the top we take the coarsest TopMetal2 grid that the specification allows the
chip (VDD/VSS pairs 200 um apart), 317 crossings on VDD and 330 on VSS.

==========  ====  ================  =================  =================
Level       Rail  All pins, typ.    Feed points, typ.  Feed points, slow
==========  ====  ================  =================  =================
tile        VDD   0.092% (1.10 mV)  0.098% (1.18 mV)   0.099%
tile        VSS   0.080% (0.96 mV)  0.085% (1.02 mV)   0.086%
top         VDD   0.317% (3.80 mV)  0.321% (3.86 mV)   0.334%
top         VSS   0.227% (2.72 mV)  0.228% (2.73 mV)   0.239%
both        VDD                     0.419%             0.434%
both        VSS                     0.312%             0.325%
==========  ====  ================  =================  =================

Each level's limit is 1.5%, and 3% for the two together. The feed points add
at most 0.1 mV in a tile and 0.3 mV in the top: most of the drop lies in the
via stacks down to the Metal1 rails, which in the top have one cut a level
(the worst carries 46 uA, about 0.9 mV a level). No grid change was needed.

The first top run left the tiles' power out, with only a note: the top finds
a tile's power from the tile's own sign-off whose GDS has the same digest,
and the tile's GDS had been streamed again with a new time stamp. The GDS
merge now writes no time stamps. The sign-off configurations now include the
feed points and compute power and drop at the slow corner, where the
specification's targets stand. Not modelled: the TopVia2 arrays and the
chip's own grid (the chip's share of the 3%), and any rise of sheet
resistance at 125 C.
