make signoff after release 1.0
==============================

Run ``post_release_signoff``, 2026-12-21: ``make signoff`` in the working
folder with the build folder empty at the start, on commit c43c752 (tree
clean), from 11:36 to 12:59, 83 minutes. The RTL, constraints and flow are
those of release 1.0; the commits since then add the testbench's commit-wait
sweep, the tile testbench of commit 8346bc4 as an extra bench of the tile's
sign-off, and documents. Every step passed (``ci: 15 passed, 0 failed``),
and the exit criteria's summary closed the run:

::

    Checkout
      PASS commit c43c75282c71, tree clean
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

The rebuilt layouts and views are those of release 1.0: every line of the
hand-off manifest, with its SHA-256 digest, equals the one in the release
record (run ``release_1_0``), and sign-off's ``record`` found the top's 26
figures and the tile's 25 within tolerance of runs/signoff.csv.

=====================================  ===================  ===================
Figure                                 rotation_tile        sunflower_pca
=====================================  ===================  ===================
setup slack, func, slow                +0.528 ns            +0.372 ns
hold slack, func, fast                 +0.083 ns            +0.119 ns
power at the slow corner               19.62 mW             88.30 mW, tiles and
                                                            SRAMs included
longest commit wait at full load       2,174 cycles         2,174 cycles
mutants caught, all / control          29 of 30, 18 of 20   27 of 30, 18 of 20
by the main bench alone                28 of 30, 18 of 20   27 of 30, 18 of 20
lines / branches covered               99.7% / 97.8%        99.5% / 99.0%
=====================================  ===================  ===================

The tile's extra bench, still without its stage-clock check, caught mutant
8, the drain FIFO's port-register enable. No bench caught the tile's mutant
7 (a stage clock gate held open), which the run set aside by rule and
replaced by another draw; the tile's survivors are 12 in all and 101 and 108
in control (run ``bench_additions``). The top's
survivors are 24, 25 and 31 in all and 93 and 103 in control, as in run
``one_unit_signoff``.

Own checks: 93.37% of flops behind clock gates (92.44% in each tile), all 20
chains shift (2,122 shift cycles at the top, 1,182 in a tile), no unknown
control output after reset (579 clk and 218 reg_clk edges checked), flat
timing met in both modes at the slow and fast corners, and the tiles alone
at 7.7% idle and 31.4% quarter-load power.
