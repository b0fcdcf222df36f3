Top: clock tree to GDS and the first whole sign-off
===================================================

Run ``top_back_end``, ``make top-gds`` with eight threads from the
floorplan that routes without overflow (``top_global_route``), on the
routed tile's views, then ``signoff run signoff/sunflower_pca.toml -j 4``.

The clock tree reaches the four tiles' clock pins, the four SRAMs and the
top's 4,519 flops. The tiles' models give the latency of their own trees
(1.3 to 1.5 ns at the slow corner), and the tree builder drove their pins
that much earlier than the top's registers:

::

   [INFO CTS-0901]  Latency 677.0 - 2205.3 ps, skew 1528.2 ps, largest slew at a register 170.5 ps, wire 169609 um

The low end of that range is the tiles' pins; among the top's own
registers sign-off read a skew of 232 ps. The 8 flops on reg_clk stand
next to their pin, so the builder gave them no tree, and each clock port
now drives its tree through a buffer of its own. Repair after the tree
keeps a hold margin of 0.1 ns, and after global routing 0.15 ns: extracted,
the routed wires had taken 0.08 ns off a margin of 0.1 ns into the drain
buffers' data pins, where the SRAMs' hold binds (the design review's R11).
A diode stands beside each of the 280 gates that the tiles drive. The
detailed router finished without a violation, and check_antennas found
nothing after the router's own cure (8 jumpers).

==========  ==========  ==========  ==========  ==========  ========  =======
Stage       Setup slow  Hold slow   Setup fast  Hold fast   Overflow  Cells
==========  ==========  ==========  ==========  ==========  ========  =======
placement   +0.635      ideal       ideal       ideal                 24,593
global rt.  +0.628      ideal       ideal       ideal       0         24,593
clock tree  +0.17       +0.22       +1.98       +0.10                 24,603
routes      +0.19       +0.25       +1.98       +0.15       2         25,915
routed      +0.50       +0.18       +2.12       +0.07       DRC 0     25,915
sign-off    +0.568      +0.182      +2.183      +0.040                25,907
==========  ==========  ==========  ==========  ==========  ========  =======

Slack is in ns and TNS is 0 throughout. The flow's figures keep scan
enable free at the functional period; sign-off's are the worst of both
modes with its own extraction. Cells leave out fill (51,877 cells). Every
stage took under 15 s, the GDS 10 s.

Three things failed on the way and were mended:

- Partial sign-off found hold misses in shift mode of up to 1.28 ns, from
  the register port's inputs into clk flops and from the last flop of chain
  3, which is on reg_clk, to scan_out[3]. In shift every flop takes its
  scan input, so the first paths carry nothing: the shift constraints now
  bound them like the functional ones (a maximum delay, no hold check).
  scan_out[3] is timed against reg_clk in both modes.
- Repair had folded the input buffer of rst_n into its own tree, and the
  reg_clk port drove its flops directly. The nets between ports and their
  buffers are now left alone by repair, and each clock port drives its
  tree through a buffer.
- The first whole run failed the kit's least pSD area at 48 places along
  x = 855.12 um: the block buffers' halos ended 0.64 um short of the
  keep-out, and each row kept one site there, which a lone filler took.
  The buffers now sit so that their halos end at the keep-out, and the
  spare 0.64 um lies under the halo at the west edge of the core.

::

   first   fail rule/pSD.k: 48 of 'Min. pSD area (µm²) = 0.25' at (855.12, 1965.60) in sunflower_pca, ...
   second  fail pending/rule/pSD.k: nothing fails under the pending row sunflower_pca:drc:rule/pSD.k: remove the row

The second whole run, with ``--record``, failed only on two pending rows
that nothing failed under any more (the DRC marker above, and the record
that this run wrote), so both rows went. The third took 41 minutes, most of
it in the DRC deck and the mutants:

::

   PASS  drc          3 of 3 items passed, 2052 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF OPEN sunflower_pca (not signed off): 30 passed; open: mutants; not applicable: frozen, rebuilt, faults

The mutants stay open under their pending row (24 of 30 caught in this
run, against 85%). Power at the typical corner is 187.4 mW, with each tile
counted at its own run's 42.05 mW, and the static drop is 0.32% (3.8 mV),
fed over the top's TopMetal1 straps. A stricter copy of the kit's antenna
deck, which does not count a driver or diode that only a higher metal
joins, found no marker in the top's GDS in 21 minutes.

Not checked: flat timing through the tiles (sign-off times them by their
Liberty views), the density rules, and the drop with the chip's real feed
points, which are not known yet. The hold slack into the drain buffers'
data pins is the thinnest in the design (+0.040 ns at the fast corner).
