make signoff on a clean clone after release 1.0
===============================================

Run ``final_clean``, 2026-12-21: ``make signoff`` on a clean clone of commit
1364f1c (build folder empty at the start), from 13:21 to 14:48, 87 minutes,
while the layout checks' whole deck ran beside it. The commit holds the
tile testbench with its stage-clock check and the layout checks; the RTL,
constraints and flow are those of release 1.0. Every step passed (``ci: 15
passed, 0 failed``), and the exit criteria's summary closed the run:

::

    Checkout
      PASS commit 1364f1cc8ec8, tree clean
    Sign-off
      PASS SIGNOFF PASS rotation_tile: 29 passed; not applicable: frozen, macros, levels, goals, faults
      PASS SIGNOFF PASS sunflower_pca: 32 passed; not applicable: frozen, faults
    Simulation (sign-off bench runs)
      PASS sunflower_pca: longest level of the diagonal chain 14 cycles, at most 14
      PASS sunflower_pca: pixel interval 34 cycles, claimed 34
    Standard-cell power at the slow corner
      PASS idle/workload 10.8%, at most 15%
      PASS quarter/workload 33.9%, at most 40%
    EXIT CRITERIA PASS

Sign-off compared the lock (``lock``: 2 of 2 at each level) and found every
figure within the record's tolerance of runs/signoff.csv. The hand-off
manifest equals release 1.0's line for line apart from its commit line, so
the GDS, abstracts, timing models, netlists and parasitics are those of the
release.

=====================================  ===================  ===================
Figure                                 rotation_tile        sunflower_pca
=====================================  ===================  ===================
setup slack, func, slow                +0.528 ns            +0.372 ns
hold slack, func, fast                 +0.083 ns            +0.119 ns
power at the slow corner               19.62 mW             88.30 mW, tiles and
                                                            SRAMs included
mutants caught, all / control          29 of 30, 18 of 20   27 of 30, 18 of 20
by the main bench alone                27 of 30, 18 of 20   27 of 30, 18 of 20
lines / branches covered               99.7% / 97.8%        99.5% / 99.0%
=====================================  ===================  ===================

The tile bench caught the tile's mutants 7 (stage 5's clock gate held open,
by the stage-clock check) and 8 (the drain FIFO's port-register enable); the
survivors are 12 in all and 101 and 108 in control (run
``bench_additions``). Own checks: 93.37% of flops behind clock gates, all 20
chains shift, no unknown control output after reset, flat timing met in
both modes at the slow and fast corners, standard-cell power 86.23 mW at
full load with idle at 10.8% and quarter load at 33.9%.
