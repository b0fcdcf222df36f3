make signoff on a clean clone
=============================

Run ``clean_signoff``: a clean clone of the repository with an empty build
folder, built with ``make tile-gds tile-views top-gds top-views feed-points``
at commit 5b55cb2, then ``make signoff``'s steps (``scripts/ci_steps`` over
``SIGNOFF_STEPS``) through ``signoff-tile`` at commit ea3b73f and the rest at
commit 8a19c39. The three commits differ only in runs/ and the pending list;
the steps were split so that the top's sign-off ran after its figures had
been recorded (run ``freeze_signoff``).

The clone's tile and top DEF, GDS and hand-off views are byte for byte those
of the build that ``freeze_signoff`` signed off; building them took 5
minutes. The sign-off gave SIGNOFF PASS at both levels, the record check
included (within 2% of runs/signoff.csv), in 27 minutes for the tile and 40
for the top.

::

   SIGNOFF PASS rotation_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
   SIGNOFF PASS sunflower_pca: 31 passed; not applicable: frozen, rebuilt, faults

The own checks, on the final netlists:

=======================  ===================================================
Check                    Result
=======================  ===================================================
clock-gate share         93.34% of 17,827 flops (tile 92.55%, top 95.68%)
four-state reset         no unknown control output at 579 clk and 218
                         reg_clk edges after reset
scan shift               tile chains of 831, 832, 832 and 832 flops; all 20
                         chains of the top (1,129 to 1,130 in its own), each
                         delayed by exactly its length
power, standard cells    151.68 mW full, 47.76 mW quarter (31.5%), 11.64 mW
at the slow corner       idle (7.7%); tiles alone 29.9% and 5.6%
flat timing              PASS, see below
=======================  ===================================================

Flat timing puts the routed tile's netlist and parasitics into all four tile
instances of the top's final netlist, one mode and corner a session (slack
in ns, TNS 0 everywhere):

==========  ============  ============  ==================  ==================
Mode        Flat setup,   Flat hold,    Top on tile views,  Tile alone,
            slow          fast          setup / hold        setup / hold
==========  ============  ============  ==================  ==================
func        +0.274        +0.061        +0.274 / +0.072     +0.455 / +0.103
shift       +15.900       +0.061        +15.900 / +0.072    +13.866 / +0.103
==========  ============  ============  ==================  ==================

The flat design's worst hold at the fast corner (+0.061 ns) is below the top's
on the tile's views (+0.072 ns), because the tiles' flops join the mean clock
arrival that the port budgets count from. Inside a tile, hold is the same
flat as alone (+0.115 ns); at the tile's ports it is +0.322 ns flat. All of
this uses the kit's nominal extraction at both corners, where sign-off scales
the capacitance by 1.12 and 0.88, so flat setup at the slow corner reads
better than sign-off's (+0.274 against +0.206 ns).

Each own check was seen to fail once on a broken input: the flat timing on a
tile SPEF cut to 5,000 nets ("24722 drivers without parasitics") and on a
clock period cut to 6 ns (setup -0.905 ns), the views check on a slow
Liberty renamed as the fast one, the power script on a cut top SPEF, the
chain tracer on a scan input tied low, the feed-points comparison on the
files of the 846.72 um tile, and the schedule check on a package claiming
row 11 in the store. Not seen to fail: the flat check's rule against
endpoints that only the flat design leaves unconstrained.
