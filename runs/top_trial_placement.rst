Top: first placement on the designed floorplan
==============================================

Run ``top_trial_placement``, commit cfa2c1f, ``make top-groute`` with eight
threads, on the routed tile's views. The die is 2138.40 by 2264.22 um from
the floorplan's two formulas, with the tiles 846.72 um square.

Two development runs before it showed where the top's global route crowded.
With the tile's abstract blocking the whole of Metal5 and the drain port on
the tile's north edge, placement missed by 0.675 ns (TNS -15.9 ns, on the
core reset's recovery into about 4,700 flops) and the route overflowed 5,330
tracks, half of it in the channels. Freeing Metal5 over the tiles (their
straps stay as pins) and moving the drain port to the tile's east edge,
beside the arbiter in the vertical channel, gave +0.320 ns and 773 tracks in
the same floorplan. Both changes are now in the tile's flow.

On the routed tile's views the placed top meets timing with room:

::

   worst slack max 0.096
   tns max 0.000

Global route still ends over the adjusted capacity, which stops the stage:

::

   [INFO GRT-9010] 335 gcell edges exceed the adjusted capacity by 533 tracks; all have free tracks.
   Metal2          335107         47380           14.14%             0 /  3 / 222
   Metal4          396614         78291           19.74%             0 /  3 / 301
   [INFO GRT-9011] Tightest area (1195.2, 1728.0) (1224.0, 1756.8) um: 148% of what detailed routing can fill

The tightest spot is at the north end of the vertical channel, where the
drain path, the sample bus and the tiles' control lines leave the array.
The input logic does not fit in the band west of the keep-out beside the
block buffers' halos, so the placer puts it further east and its buses cross
the same spot.

=================  ==========  ========  ==========
Run                WNS (ns)    TNS (ns)  Overflow
=================  ==========  ========  ==========
development, M5    -0.675      -15.9     5,330
development, free  +0.320      0         773
this run           +0.096      0         533
=================  ==========  ========  ==========

Not run: clock tree, detailed routing and anything after them at the top.
