Bench additions after release 1.0
=================================

Run ``bench_additions``, 2026-12-21: the sign-off command's function checks
of the tile (``signoff run signoff/rotation_tile.toml --only
lock,design,bench,mutants,coverage -j 4``) on commit b5fde5f, with the RTL
unchanged since its freeze at 22c1bcc. The checks passed (the lock is judged
in the whole runs, not in this one):

::

    PASS  bench        13 of 13 items passed, 628 s
    PASS  coverage     3 of 3 items passed, 631 s
    PASS  mutants      2 of 2 items passed, 876 s
            all: 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
            control: 90 % (at least 70), 18 of 20 caught (2 others proved equivalent, 1 set aside)
            note: all: 90.0% by the design's own bench alone, which is what binds at a release
            note: control: 90.0% by the design's own bench alone, which is what binds at a release

Coverage stayed at 99.7% of lines and 97.8% of branches.

Commit wait at full load
------------------------

The ``registers`` run of the testbench steps CONTROL commits one reg_clk
period at a time across a block start and times each commit by an EIGEN
write held behind it (design review R17). It prints the longest wait as the
figure ``bench_commit_wait_cycles``: 2,174 cycles, against the 2,177 cycles
that the interface gives as the longest time that ``commit_pending`` stays 1
at full load, once the port's stated latency is taken off. The run fails on
a longer wait, and when no commit of the sweep lands just after the commit
window. The figure is recorded for both levels in runs/signoff.csv.

Tile testbench
--------------

``tests/rotation_tile_tb.sv`` drives one rotation tile as the top and the
other three tiles would, with the expected values from the reference model,
and checks every direction output and every drained entry bit for bit. The
tile's sign-off takes it as an extra bench for its mutant and coverage
checks; the sign-off command does not count an extra bench at a release,
where the main bench alone binds. Its nine runs:

=========================================  ==================================
Run                                        What it reaches
=========================================  ==================================
``+tile=0`` to ``+tile=3``, seeds 1 to 4   each tile number's schedule, with
                                           bubbles of 0%, 15% and 30%
``+drain_stall=38/32/28``, tiles 0 to 2    the drain held off after a block,
                                           so the FIFO fills to four entries
                                           at each arbiter phase
``+core_reset``, tiles 3 and 1             core resets in a drain and in the
                                           middle of a block
=========================================  ==================================

Each run also checks the rotation unit's eleven stage clocks in every cycle.
Stage n of an operation started in cycle t must load at the end of cycle
t + n, and only for an operation of a valid pixel, with one exception: tile
0 opens its operand stage in the first cycle of every interval for its
vectoring of row 0 (the specification, section Clock gating). A probe bound
into the kit's clock-gate cell reads the stage clocks, so the same check
runs on the RTL and on the flat netlists of the mutants, where the cell
keeps its instance path.

Seen to fail: copies of the RTL with the operand stage's, stage 3's and
stage 10's gate held open each fail within the first 75 cycles of the run,
in the runs of tiles 1 and 2 and in the core-reset run of tile 3. An expected entry
R[3][7] flipped in the bench made the tile runs fail.

What the tile bench catches
---------------------------

- Mutant 8, the drain FIFO's port-register enable: only a FIFO with four
  entries shows it, and tile 0, where the top's bench meets the tile's
  mutants, reaches two. The drain-stall runs fill it.
- Mutant 7, stage 5's clock gate held open (``valid[4]`` stuck at 1 at the
  gate): it changes only power. Without the stage-clock check no bench
  catches it: the main bench's ten runs and the nine tile runs of commit
  8346bc4 pass with it (rerun by hand on the mutant netlist), and the whole
  run ``post_release_signoff`` set it aside by rule as a survivor and drew
  another in its place ("set aside by rule, without proof, and redrawn: 7").
  The stage-clock check fails it in the first idle cycle of stage 5. Since
  the tile bench now catches it, the main bench alone, which binds at a
  release, reads 27 of 30 (90%) of the same draw.

Survivors
---------

Three mutants of the tile survive both benches:

- 12: the negative saturation value of y. Reaching it needs column norms of
  2^23, where centred 17-bit samples give about 2^21 (the specification,
  section Arithmetic). A longer block is outside the specification.
- 101: column position 1's staging register capturing other columns'
  results. In no tile's schedule does another column's result arrive while
  position 1 waits with its own, so the capture never overwrites a value
  that is still needed.
- 108: the sample arrival inverted in column position 0. Only tile 3 stages
  position 0, and the mutated register captures in the other cycle of the
  same band, which carries the same sample, since the top holds each band
  on the sample bus for two cycles.

None of the three can be reached at the ports under the interface's rules;
they stay as survivors, and the design is unchanged.
