Direction-store rows that no rotation reads
===========================================

Run ``store_rows``, commit 1e91366: the tile's synthesis and layout, then the
top's, and ``signoff run signoff/NAME.toml --only slack,electrical,clocks -j
2`` on both levels; the whole sign-off of the tile followed at commit
a7640bb (``freeze_signoff``).

The top's surviving mutants included stuck row enables of the direction
store that no test could reach. Reading the schedule table for them showed
that the rotations of rows 11 to 14 start at most four cycles after the
row's vectoring in every tile, so they take their pairs from the input
register or its delayed copy and never from the store. The store still kept
a 16-bit word, a row clock gate and an enable flop for each of those rows.
Counting over the table, rows 0 to 4 are read from the store in all four
tiles and rows 5 to 10 in one to three of them; rows 11 to 14 in none.

The schedule generator now writes ``STORE_READ``, the rows that some tile's
rotations read from the store, and its check recomputes it from the
operation table; it failed on a package that also claimed row 11. The
direction port keeps a word only for those rows. The testbench passed at the
tile level before the layout was rebuilt.

======================  ==============  ==============
Tile                    Before          After
======================  ==============  ==============
cells (synthesis)       26,508          26,121
cell area (synthesis)   393,683 um2     386,062 um2
outline                 846.72 um       840.00 um
sign-off setup (slow)   +0.591 ns       +0.431 ns
sign-off hold (fast)    +0.090 ns       +0.094 ns
======================  ==============  ==============

The smaller tile shortened the die to 2,138.40 x 2,249.10 um. The top's first
global route ended without overflow and detailed routing without a
violation. The tile's setup margin fell by 0.16 ns with the new placement,
still at least 0.43 ns in every mode and corner.
