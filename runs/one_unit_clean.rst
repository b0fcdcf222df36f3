make signoff on a clean clone, one unit a tile
==============================================

Run ``one_unit_clean``, 2026-12-21: ``make signoff`` on a clean clone of
commit cae5624 (build folder empty at the start), from 08:11 to 09:28, 77
minutes. Every step passed (``ci: 15 passed, 0 failed``), and the exit
criteria's summary closed the run:

::

    Checkout
      PASS commit cae56241e418, tree clean
    Sign-off
      PASS SIGNOFF PASS rotation_tile: 29 passed; not applicable: frozen, macros, levels, goals, faults
      PASS SIGNOFF PASS sunflower_pca: 32 passed; not applicable: frozen, faults
    Simulation (sign-off bench runs)
      PASS sunflower_pca: longest level of the diagonal chain 14 cycles, at most 14
      PASS sunflower_pca: pixel interval 34 cycles, claimed 34
    Standard-cell power at the slow corner
        workload    86.230 mW
        quarter     29.214 mW, 33.9% of full load
        idle         9.278 mW, 10.8% of full load
      PASS idle/workload 10.8%, at most 15%
      PASS quarter/workload 33.9%, at most 40%
    EXIT CRITERIA PASS

The clean build's feed points equalled the committed ones, its views equalled
those under ``views/`` (sign-off's ``rebuilt``), and its figures lay within
the record's tolerance of runs/signoff.csv (``record``, 25 of 25 items at the
top). The tile's figures are those of run ``one_unit_signoff``; the top has
since kept its rows clear of the keep-out and takes its ECO round.

=====================================  ===================  ===================
Figure                                 rotation_tile        sunflower_pca
=====================================  ===================  ===================
setup slack, func, slow                +0.528 ns            +0.372 ns
hold slack, func, fast                 +0.083 ns            +0.119 ns
setup / hold slack, shift              +13.77 / +0.083 ns   +16.36 / +0.119 ns
cells, placed                          16,284               23,284
cell area                              283,538 um2          435,086 um2
wire length                            629,721 um           1,832,538 um
power at the slow corner               19.62 mW             88.30 mW, tiles and
                                                            SRAMs included
static drop at the feed points         0.101%               0.329%
mutants caught, all / control          28 of 30, 18 of 20   27 of 30, 18 of 20
lines / branches covered               99.7% / 97.8%        99.5% / 99.0%
DRC, LVS, antennas                     clean                clean
=====================================  ===================  ===================

Own checks: 93.37% of flops behind clock gates (92.44% in a tile, 95.41% in
the top), all 20 chains shift (1,052 or 1,053 flops in the top's chains, 582
or 583 in a tile's), no unknown control output after reset, and flat timing
across both levels at +0.512 ns setup (slow) and +0.106 ns hold (fast) in
the functional mode, +16.60 ns and +0.106 ns in scan shift.

Before the ECO round, the top rebuilt with its rows clear of the keep-out
passed sign-off with a hold margin of only 25 ps into block buffer 1's write
data (``SIGNOFF PASS sunflower_pca: 31 passed``, setup +0.372 ns). The ECO
round on the routed wires added 166 hold buffers and rerouted clean.

The top's thinnest hold margin is 119 ps, from the drain arbiter's write
address into drain buffer 0 at the fast corner, with block buffer 1's write
data next at 124 ps. Inside a tile it is 83 ps. The design places
4 x 16,284 + 23,284 = 88,420 cells against the about 80,000 of the
requirements, and the two levels' drops add to 0.430% against 3%.
