Top: first whole sign-off
=========================

Run ``top_signoff``, the routed top of commit 970173c's flow, ``signoff run
signoff/sunflower_pca.toml -j 4``, after the partial run of the timing, layout
and crossing checks had passed. It took about an hour, most of it in the DRC
deck with the extra rules and in the comparison with the RTL.

Every check passed except these:

::

   FAIL  structure  latch: 1 latches not listed under [[allow]] what = "latch": scan_lockup
                    unread_input: 16 unread inputs not listed ...: reg_wdata[16], reg_wdata[17], ...
   FAIL  drc        rule/pSD.k: 48 of 'Min. pSD area (um2) = 0.25' at (855.12, 1965.60) in sunflower_pca,
                    (855.12, 1973.16) in sunflower_pca, (855.12, 1980.72) in sunflower_pca and 45 more
   ERROR record     runs/signoff.csv has no row for sunflower_pca
   OPEN  mutants    all: 23 of 30 (listed)

The run read a configuration from before its ``[[allow]]`` entries for the
lockup latch and the unused upper write-data bits; both are in the committed
configuration. The pSD markers stand one row apart along the west edge of the
keep-out. The block buffers were placed against the west edge of the core,
and the rounding of the die width left their halos 0.64 um short of the
keep-out, so each row there ended in a one-site filler, which the kit's pSD
area rule does not allow. Placing the buffers so that their halos end exactly
at the keep-out moves the spare width to the core's west edge, under the
halo. That change was not run before this record was written.

==============================  ====================
Figure                          Value
==============================  ====================
setup slack, slow corner        +0.529 ns
hold slack, fast corner         +0.029 ns
clock skew                      268 ps
power, full-load workload       187.4 mW
static IR drop                  0.37%
cells, all levels               119,522
die area                        4.84 mm2
==============================  ====================

The levels check passed against the tile's passing run. Not run: flat timing
across the hierarchy, which is the project's own script and is not written
yet.

The fix was then run: run ``top_back_end`` placed the buffers so that their
halos end at the keep-out, and its whole sign-off found no DRC marker.
