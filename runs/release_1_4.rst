Release 1.4
===========

Release 1.4 of Sunflower-PCA is commit d0694dc on main. It lays both levels
out again from RTL that holds release 1.3's dropped-frames counter, folded
from release 1.3's patches into the sources, and takes back what release
1.3's layout gave away: scan enable is timed at the test clock, scan enable
and the resets are planned trees, every port buffer stands at its pin, and
the repair buffers fall at both levels. The commits after it add this record
and the other records, the integration notes, the README and the metal-only
stage's qualification on the release's layouts, which sign-off does not read.

UNITS stays 1, and the outlines, the floorplan's structure, the pin sides and
the memories are release 1.3's. Besides the trees and the port buffers, the
top's reset synchronizers stand at rst_n's buffer, the drain buffers stand
20 um further east, the tile's tied reset pins share tie cells, and the spare
clusters are set out anew. Release 1.3's metal change, with its steps, its
configuration and its patches, is retired from main and stays at commit
28b6a2c. The design review's findings on this release are R37 to R41.

Run
---

``make signoff RELEASE=1`` on a clean clone of d0694dc in ``/work`` (so that
the lock was compared), with an empty build folder and an empty home folder,
built both levels from the sources and ran every step, in 30
minutes::

    PASS tile-gds (38 s)
    PASS tile-views (5 s)
    PASS top-gds (64 s)
    PASS top-views (14 s)
    PASS feed-points (6 s)
    PASS signoff-tile (545 s)
    PASS signoff-top (866 s)
    PASS check-gating (6 s)
    PASS check-xreset (0 s)
    PASS check-scan-tile (13 s)
    PASS check-scan-top (38 s)
    PASS check-scan-window-reject (1 s)
    PASS check-power (200 s)
    PASS check-flat-timing (13 s)
    PASS handoff (5 s)
    PASS exit-summary (1 s)
    ci: 16 passed, 0 failed

Both levels ran ``signoff run --release`` with their own configurations, and
signoff/pending is empty::

    SIGNOFF PASS rotation_tile: 30 passed; not applicable: frozen, macros, levels, faults
    SIGNOFF PASS sunflower_pca: 32 passed; not applicable: frozen, faults
    EXIT CRITERIA PASS   (checkout: commit d0694dc97d7e, tree clean)

The lock, the committed views (``rebuilt``) and the record passed at both
levels; the record compares the figures that the rehearsal wrote (commit
d0694dc), and every recorded figure came out as recorded. The hand-off
manifest is committed as ``runs/release_1_4_manifest.txt``; its GDS digests
equal those of the working build on which the rehearsal, the figures below
and the metal-only qualification ran.

Fold
----

The lock's bench is release 1.3's, so the fold came first, in one commit
(2d5ccb1): ``eco/dropped_rtl.patch`` applied to the register port and the
bench patch to the model and testbench, byte for byte the lock's files, with
the runs ``dropped`` and ``dropped_wrap`` among the top's bench runs.
``signoff lock`` passed on it, and ``make ci`` (12 passed). ``make
fold-equivalence`` builds release 1.3's patched copy and its synthesis with
that release's own make files from commit 28b6a2c, and proves::

    RTL:       Verdict: EQUIVALENT (exit 0), mode replace, from both resets, boxes compared at their pins: 8
    synthesis: Verdict: EQUIVALENT (exit 0), mode strict, register by register, boxes compared at their pins: 8
    reject:    PASS reject: exit 1, NOT-EQUIVALENT at reg_rdata[0] in frame 18

The reject runs the RTL proof on a copy whose DROPPED steps by two. A copy
that drops bit 15 of the read value also fails, but only as undecided after
the proof's 300 s budget, since the difference needs 32,768 drops to reach a
port; it is not the reject test. With two clocks the proof's glitch rule is
off.

Trials
------

The layout reached its form in these steps, each judged at placement or
global route and on sign-off's timing of the routed build:

- Trees, port buffers and scan enable's new timing, first with a launch
  20 ns late and five core periods: the top's tree builder, at a skew limit
  of 0.2 ns, then skewed registers on purpose for setup, which made the tree three levels deeper,
  moved the mean clock arrival 0.3 ns later and cost about 500 more hold
  buffers. The top's builder now keeps a skew limit of 0 (none on purpose).
  In the tile the same launch made the builder keep to buffer families
  (CTS-0934), 0.58 mW more clock power; the layout now keeps the launch at
  half the core period with three periods to arrive.
- rst_n's budget is a maximum delay that ignores the clock's latency, so the
  later mean arrival came off it (+0.48 ns): the core and acknowledge reset
  synchronizers now stand at rst_n's buffer (+0.82 ns at the ECO stage).
- Port buffers held fixed through repair could not be sized, and repair put
  pairs of inverters behind them (rst_n); the buffers are released after
  global placement. Returning those that legalization pushed beyond 40 um
  to their pins, or keeping five free sites beside each, cost 0.4 ns of the
  top's setup or left 34 of them beyond 50 um; neither was kept.
- The planned trees' upper buffers at their groups' middles landed at the
  crossing of the channels, which ran over by five tracks; they now stand
  beside the load nearest the middle.
- With scan enable's exception also in synthesis, the tile's netlist moved by
  16 cells and its placement spread the clock tree from 63 to 72 mm of wire;
  the exception now applies to the layout alone, and synthesis gives release
  1.3's netlists.
- The channel between the keep-out and the drain buffers ran over by two to
  five tracks at its mouth; the buffers stand 20 um further east and the
  channel holds no cells. Setting the channel's tracks free of the global
  router's reserve only moved 31 overflows to the memory's edge, and more
  congestion rounds changed nothing.

Figures
-------

======================================  ==========  ==========  ============  ============
Figure                                  Tile, 1.3   Tile, 1.4   Top, 1.3      Top, 1.4
======================================  ==========  ==========  ============  ============
setup slack, slow corner                +0.467 ns   +0.452 ns   +0.692 ns     +0.951 ns
hold slack, fast corner                 +0.079 ns   +0.072 ns   +0.077 ns     +0.070 ns
shift mode setup, slow corner           +13.82 ns   +13.69 ns   +15.72 ns     +15.26 ns
power, full load, slow corner           19.16 mW    19.13 mW    86.81 mW      86.25 mW
static drop at the feed points          0.105%      0.111%      0.343%        0.571%
repair buffers                          2,094       1,116       4,760         3,436
planned tree buffers                    0           370         0             956
hold buffers                            22          22          413           466
clock tree buffers and inverters        470         489         773           760
tie cells                               1           279         502           498
placed cells                            16,490      16,260      21,444        20,769
port buffers beyond 50 um, placed       69          0           235           4 (named)
farthest port buffer, placed            834 um      22.5 um     1,078 um      75.5 um
synthesized cells                       13,998      13,998      15,273        15,301
wire length                             630,702 um  618,248 um  1,845,309 um  1,772,376 um
======================================  ==========  ==========  ============  ============

The design places 85,809 cells (release 1.3: 87,404). Standard-cell power
at the slow corner from the bench's runs on the final netlists is 85.990 mW
at full load (86.169 mW), the top's own cells 9.252 mW (9.329 mW), 29.322 mW
at quarter load (34.1%) and 9.532 mW idle (11.1%). Sign-off's power by
cause, against release 1.3's layout run through the same check: in a tile the
flops took 0.056 mW less and the logic 0.058 mW less, and the port buffers,
which now drive the wires into the tile, 0.063 mW more; in the top the
repair buffers took 0.212 mW less, the logic 0.108 mW, the clock tree 0.105
mW and the port buffers 0.037 mW less. The planned trees draw nothing at
full load, since scan enable and the resets hold still. 93.31% of the flops
are behind clock gates (92.39% in a tile).

The top's feed points fell from 238 to 235 on VDD, since the drain buffers
moved east, and stay at 231 on VSS.

Placed cells
------------

``make count-placed`` sorts the placed cells by what put them there. From
this release on the synthesized logic is counted by name, so a cell counts as
synthesized logic only where the level's netlist names it. The top's
floorplan removes synthesis's buffers, so its count lies below release 1.3's,
which counted every cell of no other cause.

==============================================================  ==========  ==========  ==========  ==========
Placed cells                                                    Tile, 1.3   Tile, 1.4   Top, 1.3    Top, 1.4
==============================================================  ==========  ==========  ==========  ==========
synthesized logic, after placement removed synthesis's buffers  13,496      13,577      14,048      13,705
timing, slew and fanout repair buffers                          2,094       1,116       4,760       3,436
scan enable tree buffers                                        0           349         0           621
reset tree buffers                                              0           21          0           335
tie cells                                                       1           279         502         498
hold buffers                                                    22          22          413         466
clock tree buffers and inverters                                470         489         773         760
port buffers                                                    121         121         239         239
antenna diodes                                                  62          62          278         278
scan lockup latch                                               0           0           1           1
spare cells, with their ties                                    224         224         430         430
total                                                           16,490      16,260      21,444      20,769
==============================================================  ==========  ==========  ==========  ==========

In release 1.3 the tile's 2,185 tied reset pins hung on one tie cell, which
repair then buffered with 394 cells. They now share 279 tie cells. The
top's hold buffers rose from 413 to 466, and the pixel data inputs took 34
more than in release 1.3, because their buffers now stand at the pins, right
beside the registers that take them, so the ports' paths are shorter than
their hold needs.

In release 1.3 the placer left the port buffers where the logic pulled them,
102 of the top's 239 more than 300 um from their pins (the farthest,
``fac_tdata[24]``, 1,078 um).

Repair by tree
--------------

``make trace-repair`` names each repair buffer's tree, the net its chain of
repair buffers starts from, and the stage that made it.

====================================  ===========  ===============
Tree of the top                       Release 1.3  Release 1.4
====================================  ===========  ===============
``scan_en``                           1,201        0 (621 planned)
core reset                            566          0 (335 planned)
register port, decode and write data  465          486
projector, band select and operands   384          458
pixel input write data                324          348
projector accumulators                270          255
all                                   4,760        3,436
made at placement                     3,556        2,510
====================================  ===========  ===============

=============================  ===========  =================
Tree of the tile               Release 1.3  Release 1.4
=============================  ===========  =================
rotation unit's unnamed logic  605          589
``scan_en``                    488          0 (349 planned)
tied reset pins                394          0 (279 tie cells)
``result_x``                   229          243
``rst_n``                      31           6 (21 planned)
all                            2,094        1,116
made at placement              1,712        887
=============================  ===========  =================

Release 1.3's layout timed ``scan_en`` at half the core period, hence its
1,201 buffers in the top. The figure to beat, repair buffers alone in
release 1.3 against repair and planned-tree buffers in release 1.4, is 4,760
against 4,392 in the top and 2,094 against 1,486 in a tile.

Worst paths
-----------

==========  ===========================================================================  ======
Level       Worst setup path (slow corner) and thinnest hold (fast)                      Slack
==========  ===========================================================================  ======
tile        ``g_micro[2].y_q[6]`` to ``g_micro[3].y_q[25]`` (micro-rotation adder)       +0.452
tile, hold  ``smp_data_q[3]`` to ``u_drain.g_entry[3].value[27]``                        +0.072
top         ``sco_tready`` to ``u_score_fifo.output_score[14]``                          +0.951
top, hold   ``u_register_port.g_current[0].entries[8]`` to ``g_pending[3].entries[16]``  +0.070
top, shift  ``u_register_port.reg_rdata[1]`` to ``reg_rdata[1]``                         +15.26
top, shift  ``scan_en`` to ``u_register_port.acknowledge_stage``, the enable's worst     +15.29
flat        ``u_tile0/g_micro[5].y_q[13]`` to ``u_tile0/g_micro[6].y_q[25]``             +0.357
flat, hold  ``pix_tdata[60]`` to ``u_pixel_input.beat_data[60]``                         +0.055
==========  ===========================================================================  ======

The tile's worst setup path moved from the schedule to a micro-rotation
adder: the same netlist placed anew, 15 ps short of release 1.3. Its
thinnest hold runs from a sample register on the free clock to a drain entry
behind two gates, 7 ps short. The top's thinnest hold is a copy between the
register port's gated trees, 7 ps short. The flat hold is a pixel input:
its buffer stands at the pin beside the register that takes it, and the flat
check counts the port's budget from the mean arrival over the flat design,
whose reference pin (a register in ``u_tile2``) sees the clock at 0.71 ns at
the fast corner, against 0.82 ns at the pixel register, so the input path of
0.13 ns with its two hold buffers leaves +0.055 ns; the top alone counts
from its own port registers and reads more. Each
lies within 50 ps of release 1.3.

Layout checks
-------------

``make layout-checks FULL=1`` on the working build's GDS of the tile and of the
top, merged with its tiles and SRAMs, whose digests equal the release
manifest's, in 60 minutes::

    PASS antenna rotation_tile: 0 markers
    PASS antenna sunflower_pca: 0 markers
    REPORT density sunflower_pca (no fill in the block):
      Activ 30.00%, Metal1 25.59%, Metal2 10.48%, Metal3 12.95%,
      Metal4 13.34%, Metal5 9.64%, TopMetal1 9.72%   (minimums 35%, 25% on TopMetal1)
    REPORT full deck sunflower_pca: 1536 markers
      rule metal1_pin_Offgrid: 1536
      in cell RM_IHPSG13_1P_256x32_c2_bm_bist: 512
      in cell RM_IHPSG13_1P_256x64_c2_bm_bist: 1024
    LAYOUT CHECKS PASS

The stricter antenna deck finds no marker at either level. The kit's whole
deck without density, on the merged top as one layout, finds only the
SRAM cells' own off-grid Metal1 pins, as on release 1.1's layout (run
``layout_checks_1_1``); it had not been run on releases 1.2 and 1.3. The
density rules fail without fill, which is left to the chip: the tile reads
Activ 35.80% and Metal1 30.52%, and its Metal2 to Metal5 9.54% to 14.57%.
LVS of the merged GDS as one layout was not run.

Not done
--------

* The top's static drop rose from 0.343% to 0.571% (VSS), its worst point
  in the channel between the tile columns beside the northern tiles; the cause was not traced
  further.
* Every count above moves with small changes of the netlist or the flow: the
  trials show the clock tree's wire move by 9 mm and the hold buffers by
  several hundred for changes that keep the function.
* Four of the top's port buffers stand beyond 50 um of their pins at
  placement, named in the floorplan check with their reasons. The check
  reads the placed layout: the clock tree's and repair's legalization moves
  five more chain ports in the mouth of the channel between the southern
  tiles to 51 to 60 um, so the final top has nine beyond 50 um, and a
  tile's farthest stands 26.1 um from its pin. Holding the buffers fixed
  through those stages would keep them, but also keep repair from sizing
  them, which cost setup in the trials.
