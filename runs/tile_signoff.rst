Rotation tile: sign-off of the routed tile
==========================================

The first whole run, on the tile with its drain port on the north edge,
failed two checks that the partial runs had left out.

::

   FAIL  structure    fail unread_input: 6 unread inputs not listed under [[allow]] what = "unread_input":
                      dir_in_parity, dir_in_row[0], dir_in_row[1], dir_in_row[2], dir_in_row[3] and 1 more
   FAIL  parasitics   fail slow_1p08V_125C: 51 of 29954 loaded nets have no or partial parasitics
                      (unrouted or open?): dir_in_bits[0], dir_in_bits[10], ...

The six inputs are read by nothing in the netlist. The row on lane 0 is only
compared with the store table by an assertion, the parity is there for the
top's latency monitor, and test_mode is handled by the top's reset
synchronizer. They are now listed under [[allow]] with that reason.

The 51 nets were exactly the bus bits among the inputs. Their diodes were
named after the port, brackets included (``dir_in_bits[0]_diode``). The
parasitics file escapes those brackets, and the timer then took the diode's
pin for an unannotated one. The diodes are now named without brackets
(``dir_in_bits_0_diode``), and the check passed on the next run.

The run was stopped there, since the drain port moved to the east edge and
the tile was rebuilt from its floorplan. A first attempt at the whole run
used every core and compiled four copies of the testbench at once, about
11 GB each, so it was stopped again and run with ``-j 4``. That run took
21 minutes, 1271 s of it in the DRC deck with the extra rules.

::

   SIGNOFF FAIL rotation_tile (not signed off): 21 passed; failed: bench, coverage, mutants,
   gatesim, power, ir, record; not applicable: frozen, macros, rebuilt, levels, goals, faults

Every failure but record comes from the top's testbench, which does not
build yet (``random_source`` is used before its declaration), so power and
the drop on the grid were not measured. The record check needs a first run
with ``--record``. All are listed in signoff/pending.

=========================  ==================  ==================
                           drain north         drain east
                           (partial run)       (whole run)
=========================  ==================  ==================
setup, slow                +0.376 ns           +0.591 ns
setup, typical / fast      +1.158 / +1.482 ns  +1.236 / +1.530 ns
hold, fast                 +0.076 ns           +0.090 ns
hold, typical / slow       +0.154 / +0.272 ns  +0.170 / +0.292 ns
clock latency, slow        1.66 ns             1.49 ns
clock skew                 155 ps              148 ps
clock-pin slew, typical    114 ps              109 ps
port skew                  80 ps               68 ps
router violations          0                   0
DRC and LVS                not run             pass
cells without fill         29,954              29,722
utilization                69.5%               68.9%
=========================  ==================  ==================

Not checked: the bench, coverage, mutants, gate-level simulation, power and
the drop on the grid (all for want of a testbench that builds), and metal
density, which the deck leaves out of a block. The Liberty views were timed
on nominal wires, since the kit's extraction rules hold one set of values.
