Sign-off of the one-unit design
===============================

Run ``one_unit_signoff``, 2026-12-21: both levels built with the flow of
commit bfa5ef1 from the RTL frozen at commit 22c1bcc and the testbench of
commit be23aad, then ``signoff run`` on the tile and on the top (each with
``--record``) and the own checks (``make check-gating check-xreset
check-scan-tile check-scan-top check-power check-flat-timing``). The whole
``make signoff`` from a clean clone is recorded in run ``one_unit_clean``.

Verdicts
--------

::

    SIGNOFF PASS rotation_tile: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record
    SIGNOFF PASS sunflower_pca: 30 passed; not applicable: frozen, rebuilt, faults, record
    FLAT TIMING PASS: setup and hold met in both modes at the slow and the fast corner
    SCAN PASS: chains of 1052 1052 1052 1053 582 582 582 583 ... flops, 2122 shift cycles
    XRESET PASS: 579 clk and 218 reg_clk edges checked
    PASS design idle/workload: 10.8%, limit 15%
    PASS design quarter/workload: 33.9%, limit 40%

The committed views were added after these runs, so ``rebuilt`` was not
applicable here. It passed 4 of 4 items at each level on the same build
(``--only rebuilt``).

Figures
-------

=====================================  ===================  ===================
Figure                                 rotation_tile        sunflower_pca
=====================================  ===================  ===================
setup slack, func, slow                +0.528 ns            +0.533 ns
hold slack, func, fast                 +0.083 ns            +0.105 ns
setup / hold slack, shift              +13.77 / +0.083 ns   +15.65 / +0.105 ns
cells, synthesized                     13,998               15,361
cells, placed                          16,284               22,895
cell area                              283,538 um2          431,265 um2
wire length                            629,721 um           1,646,778 um
power at the slow corner               19.62 mW             88.22 mW, tiles and
                                                            SRAMs included
static drop at the feed points         0.101% (1.09 mV)     0.295% (3.19 mV)
mutants caught, all / control          28 of 30, 18 of 20   27 of 30, 18 of 20
lines / branches covered               99.7% / 97.8%        99.5% / 99.0%
DRC, LVS, antennas                     clean                clean
=====================================  ===================  ===================

The design places 4 x 16,284 + 22,895 = 88,031 cells, against the about
80,000 placed cells of the requirements. It synthesizes to 71,353; scan, the
clock trees and timing repair add the rest. The two levels' drops add to
0.396% against the 3% per rail.

Own checks
----------

================================  =========================================
Check                             Result
================================  =========================================
flops behind clock gates          93.37% over the design (92.44% in a tile,
                                  95.41% in the top), at least 90%
power, standard cells, slow       full load 86.15 mW, quarter load 29.21 mW
                                  (33.9%), idle 9.29 mW (10.8%)
flat timing, func                 setup +0.540 ns (slow), hold +0.106 ns
                                  (fast)
flat timing, shift                setup +15.97 ns (slow), hold +0.106 ns
                                  (fast)
scan shift                        all 20 chains
four-state reset                  no unknown control output
================================  =========================================

In idle the top keeps 3.34 of its 8.71 mW: 1.71 mW in its registers, 1.19 mW
in its clock tree and 0.44 mW in its gates, by the power report's groups.
The tiles fall to 1.5 mW each. The top's idle registers were not broken down
further. The ratios stay clear of their limits (10.8% against 15%, 33.9%
against 40%), so no share was moved.

Keep-out clearance
------------------

Reading the final layout for the integration notes showed fill cells in the
strip between the block buffers, and beside the drain buffers, whose n-well
reached 0.24 um and whose p-implant reached 0.07 um into the keep-out, at
y = 1,651.5 to 1,686.1 um on both of its sides. The rows ended exactly at the
keep-out's edge, and a cell's n-well reaches 0.24 um past its outline. DRC
passed, and the floorplan check only looked for objects inside the square.
The requirements close the keep-out to all layers, so the rows now stop a
site short of it, and the floorplan check has a new item that no cell or row
ends within 0.24 um of it. On the build above that item failed
(``FAIL keep-out clearance: 212 cells or rows within 0.24 um``), and on the
rebuilt top it passes. Placement and global route came out the same (wire
length 2,023,747 um, setup +0.496 ns). The sign-off of the rebuilt top is run
``one_unit_clean``.

Hold and mutants
----------------

The top's thinnest hold margin is now 105 ps, from the pixel input's
write-data registers into block buffer 0 at the fast corner (inside a tile
it is 83 ps). The drain buffers' write
data (33 ps in the two-unit build, design review R11) are no longer among
the five worst paths of any group, so they keep more than 105 ps.

The top's mutant that held the commit window open in a bubble inside a block
(13) is caught by the registers run's new commit under back-pressure. Five
survivors remain at the top and four at the tile, none of which a test at the
ports can reach:

- Top 24 and 103: a direction-store word of row 11 in tile 3, or row 12 in
  tile 2, written in the wrong slot or never. No rotation of those tiles reads
  that row from the store (the rotations (11, 12) and (12, 13) take their
  pairs from the input register), but the tile keeps every row that some tile
  reads, since all four are one hardened design.
- Top 25: a tile's direction output valid without reset. It loads 0 at the
  first clock edge inside any reset, and all its loads are held in reset for
  two more edges.
- Top 31: a bit of the drain arbiter's grant stuck. It loses an entry only if
  tile 1's drain valid rises in the cycle after a grant that the fourth step
  of the arbiter gives, and the schedule's fixed drain times miss that by one
  cycle in both states in which a drain starts. A later schedule could make
  it visible.
- Top 93: a tile's direction output enable stuck at 1, which reloads a
  register that already holds 0.
- Tile 8: the drain FIFO's port register enable, which acts only with 4
  entries; tile 0, where the tile's mutants are placed, reaches 2.
- Tile 12: the negative saturation value of y, which needs column norms of
  2^23 where centred 17-bit samples give about 2^21.
- Tile 101: column position 1's staging register capturing other columns'
  results, at slots that never overlap its own value's wait.
- Tile 108: the sample arrival inverted in column position 0, which tile 0
  does not stage.

A testbench with the tile as its top, other tile numbers and the drain held
off could reach tiles 8 and 108. It was not written.
