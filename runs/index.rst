Runs
====

One row for each run that decided something. Slack is in ns at the slow
corner for setup (``func`` mode) and at the fast corner for hold; overflow is
in global-route tracks over the adjusted capacity; area is the standard-cell
area and the utilization of the core. The record of each run is beside this
file under the name in the first column.

.. list-table::
   :header-rows: 1
   :widths: 22 9 18 9 7 7 9 7 16

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - trial-synthesis
     - 17cac51
     - synthesis, tile and unit
     - 
     - 
     - 
     - 
     - 
     - tile 393,683 um2, unit 107,680 um2
   * - tile_route (drain port north)
     - a2a25ce
     - tile GDS, partial sign-off
     - +0.376
     - 0
     - +0.076
     - 2
     - 0
     - 473,230 um2, 69.5%
   * - tile_clock_slew
     - a2a25ce
     - tile clock tree
     - +0.56
     - 0
     - +0.10
     - 
     - 
     - 68.8%
   * - tile_signoff (drain port east)
     - f885ab7
     - tile, whole sign-off
     - +0.591
     - 0
     - +0.090
     - 1
     - 0
     - 469,501 um2, 68.9%
   * - top_trial_placement
     - cfa2c1f
     - top global route
     - +0.096
     - 0
     - 
     - 533
     - 
     - 
   * - tile_signoff_pass
     - 3427c20
     - tile, whole sign-off, PASS
     - +0.591
     - 0
     - +0.090
     - 
     - 0
     - 469,501 um2, 68.9%
   * - own_checks
     - ff2848c
     - own checks on the routed tile and placed top
     - 
     - 
     - 
     - 
     - 
     - 
   * - top_signoff
     - 970173c
     - top, whole sign-off, FAIL (drc)
     - +0.529
     - 0
     - +0.029
     - 0
     - 48
     - 477,499 um2
   * - top_back_end
     - 75801a3
     - top, whole sign-off, OPEN (mutants)
     - +0.568
     - 0
     - +0.040
     - 0
     - 0
     - 477,106 um2, 79.3%
   * - feed_points
     - 75801a3
     - power and drop at real feed points, both levels
     - 
     - 
     - 
     - 
     - 
     - drop 0.098% tile, 0.321% top (VDD)
   * - corner_views (not taken)
     - 1e91366
     - top global route on corner-scaled tile views
     - 
     - 
     - 
     - 17
     - 
     - 
   * - store_rows
     - 1e91366
     - tile and top routed, timing sign-off
     - +0.431
     - 0
     - +0.094
     - 0
     - 0
     - tile 386,062 um2 synthesized, 840.00 um
   * - freeze_signoff (tile)
     - a7640bb
     - tile, whole sign-off, PASS
     - +0.431
     - 0
     - +0.094
     - 0
     - 0
     - 460,096 um2, 68.7%
   * - freeze_signoff (top)
     - a7640bb
     - top, whole sign-off, FAIL only on the stale pending row
     - +0.206
     - 0
     - +0.033
     - 0
     - 0
     - 477,356 um2, 78.8%
   * - clean_signoff
     - 8a19c39
     - make signoff on a clean clone, both levels PASS, own checks pass
     - +0.206
     - 0
     - +0.033
     - 0
     - 0
     - as freeze_signoff
   * - one_unit (array south-east)
     - bfa5ef1
     - synthesis of both levels, top through global route
     - +0.496
     - 0
     - 
     - 0
     - 
     - tile 230,066 um2 synthesized; top 418,724 um2, 26.7%
   * - one_unit (array centred)
     - bfa5ef1
     - top through global route
     - +0.583
     - 0
     - 
     - 29 edges
     - 
     - 419,079 um2, 26.8%
   * - one_unit_signoff (tile)
     - 495033b
     - tile, whole sign-off, PASS
     - +0.528
     - 0
     - +0.083
     - 0
     - 0
     - 283,538 um2, 70.7%
   * - one_unit_signoff (top)
     - 495033b
     - top, whole sign-off, PASS; own checks pass
     - +0.533
     - 0
     - +0.105
     - 0
     - 0
     - 431,265 um2
   * - corner_views (third attempt, one unit)
     - 495033b
     - top routed on scaled tile views, sign-off slack only (not taken)
     - +0.012
     - 0
     - +0.073
     - 0
     - 0
     - 
   * - one_unit_clean
     - cae5624
     - make signoff on a clean clone, both levels PASS, exit criteria PASS
     - +0.372
     - 0
     - +0.083
     - 0
     - 0
     - top 435,086 um2; tile as one_unit_signoff
   * - release_1_0
     - cae5624
     - signoff --release on both levels, PASS
     - +0.372
     - 0
     - +0.083
     - 0
     - 0
     - as one_unit_clean
   * - post_release_signoff
     - c43c752
     - make signoff with an empty build folder, both levels PASS, exit criteria PASS, views as release 1.0
     - +0.372
     - 0
     - +0.083
     - 0
     - 0
     - as one_unit_clean
   * - bench_additions
     - b5fde5f
     - tile function checks with the tile testbench and its stage-clock check, PASS
     - 
     - 
     - 
     - 
     - 
     - 
   * - layout_checks
     - 498bf0e
     - stricter antenna deck on both levels' GDS, PASS; density rules reported, below the kit's minimums without fill
     - 
     - 
     - 
     - 
     - 0 antenna
     - 
   * - final_clean
     - 1364f1c
     - make signoff on a clean clone, both levels PASS, exit criteria PASS, views as release 1.0
     - +0.372
     - 0
     - +0.083
     - 0
     - 0
     - as one_unit_clean
   * - area_recovery
     - 3aea379
     - top in the 1,900.80 x 1,833.30 um outline, three outlines at global route, sign-off of the top (all but the record, then recorded) and the tile
     - +0.543
     - 0
     - +0.090
     - 0
     - 0
     - top 418,511 um2 of cells, die 3,484,737 um2
   * - release_1_1
     - 3aea379
     - make signoff RELEASE=1 on a clean clone, both levels SIGNOFF PASS under the release bars, exit criteria PASS, 56 minutes
     - +0.543
     - 0
     - +0.090
     - 0
     - 0
     - as area_recovery
   * - layout_checks_1_1
     - be55fcf
     - stricter antenna deck on both levels' GDS, PASS; density reported; the kit's whole deck on the merged top, 1,536 off-grid pins inside the SRAMs only
     - 
     - 
     - 
     - 
     - 0 antenna
     - 
   * - spare_cells
     - ae2e22d
     - spare clusters at both levels, the top's repair buffers traced by step and tree, placement trials at global route (three seeds), the placer's early buffers dropped
     - +0.693
     - 0
     - +0.077
     - 0
     - 0
     - top 427,805 um2 of cells (7,468 spare), tile 285,548 um2 (4,035 spare), 71.2% of its rows
   * - release_1_2
     - eefdb8b
     - make signoff RELEASE=1 on a clean clone, both levels SIGNOFF PASS under the release bars, exit criteria PASS, 47 minutes
     - +0.693
     - 0
     - +0.077
     - 0
     - 0
     - as spare_cells
   * - eco_qualification
     - a0d9d5c
     - metal-only ECO stage on the release build, one register bit taken over by spares at each level, both variants SIGNOFF PASS with the base frozen, own checks PASS
     - +0.185 tile, +0.693 top
     - 0
     - +0.079 tile, +0.077 top
     - 0
     - 0
     - unchanged, no cell added or moved
   * - dropped_counter
     - bb74ed6
     - release 1.3's change on release 1.2's routed top: five trials of the layout patch, the released one SIGNOFF PASS with its configuration on the working build, 112 spares taken, 235 nets rerouted
     - +0.692
     - 0
     - +0.077
     - 0
     - 0
     - unchanged, no cell added, removed, moved or resized
   * - release_1_3
     - 28b6a2c
     - make signoff RELEASE=1 on a clean clone, release 1.2's layouts rebuilt to its manifest's digests, the tile and the changed top SIGNOFF PASS under the release bars, exit criteria PASS; 44 minutes, and 30 minutes again on the replacement machine with an equal manifest
     - +0.692
     - 0
     - +0.077
     - 0
     - 0
     - unchanged, no cell added, removed, moved or resized
   * - release_1_4
     - d0694dc
     - make signoff RELEASE=1 on a clean clone, both levels laid out again with release 1.3's change in the RTL, SIGNOFF PASS of the tile (30 passed) and the top (32 passed) under the release bars, exit criteria PASS, in 30 minutes; scan enable timed at the test clock, planned scan enable and reset trees, port buffers at their pins
     - +0.452 tile, +0.951 top
     - 0
     - +0.072 tile, +0.070 top
     - 0
     - 0
     - tile 284,260 um2, 70.9%; top 424,169 um2, 38.8%
   * - release_1_5
     - 5b0a18c
     - make signoff RELEASE=1 on a clean clone, both levels laid out again with the register port repaired and the tile at 58% of the cells that placement starts from; the tile SIGNOFF PASS under the release bars, the top every check but the mutants (25 of 30 caught against 26, listed in signoff/pending), so the exit criteria fail on the top
     - +0.519 tile, +0.996 top
     - 0
     - +0.093 tile, +0.054 top
     - 0
     - 0
     - tile 285,882 um2, 62.9%; top 424,573 um2, 35.6%
   * - release_1_6
     - 30147e8
     - make signoff RELEASE=1 on a clean clone, the top laid out again with the register port's logic that could change no output taken out and its clock tree held to buffers, the tile's layout unchanged; SIGNOFF PASS at both levels under the release bars, 27 of 30 and 18 of 20 of the top's mutants caught, exit criteria met
     - +0.519 tile, +0.981 top
     - 0
     - +0.093 tile, +0.061 top
     - 0
     - 0
     - tile 285,882 um2, 62.9%; top 424,354 um2, 35.6%
   * - release_1_7
     - 3a377eb
     - make signoff RELEASE=1 on a clean clone, the top laid out again with the register port's take across a register-port reset mended and the drain arbiter padded by two sites, the tile's layout unchanged; SIGNOFF PASS at both levels under the release bars, 27 of 30 and 18 of 20 of the top's mutants caught, exit criteria met
     - +0.519 tile, +1.041 top
     - 0
     - +0.093 tile, +0.060 top
     - 0
     - 0
     - tile 285,882 um2, 62.9%; top 427,411 um2, 35.9%
   * - release_1_8
     - 1cd87af
     - make signoff RELEASE=1 on a clean clone, release 1.7's top rebuilt from its commit with the register port's open flag held until its acknowledge made in metal on two spare cells, the tile's layout unchanged; SIGNOFF PASS at both levels under the release bars, frozen layers unchanged, 27 of 30 and 18 of 20 of the top's mutants caught, exit criteria met
     - +0.519 tile, +1.041 top
     - 0
     - +0.093 tile, +0.060 top
     - 0
     - 0
     - tile 285,882 um2, 62.9%; top 427,411 um2, 35.9%
