Whole sign-off of the frozen RTL
================================

Run ``freeze_signoff``: ``signoff run signoff/rotation_tile.toml -j 4
--record`` and then ``signoff run signoff/sunflower_pca.toml -j 4 --record``
on the layouts that the flow of commit a7640bb builds from the frozen RTL,
and ``make signoff``'s steps on a clean clone of commit 8a19c39 (the results
are in ``clean_signoff``).

The tile gives SIGNOFF PASS in 28 minutes. The top's run took 40 minutes and
passed every check but one item: "nothing fails under the pending row
sunflower_pca:mutants:all: remove the row", since its mutants, the last open
item, now pass. With the row removed, the clean clone's run of the top gave
SIGNOFF PASS.

=======================  ======================  ======================
Figure                   ``rotation_tile``       ``sunflower_pca``
=======================  ======================  ======================
setup, slow, func        +0.431 ns               +0.206 ns
hold, fast, func         +0.094 ns               +0.033 ns
setup, slow, shift       +13.741 ns              +15.574 ns
hold, fast, shift        +0.094 ns               +0.033 ns
clock skew, latency      0.155, 1.489 ns         0.287, 2.381 ns
cells (placed, no fill)  29,179                  26,231 and 4 tiles
cell area, utilization   460,096 um2, 68.7%      477,356 um2, 78.8%
wire length              1.14 m                  1.93 m
power, slow corner       35.02 mW                156.1 mW (tiles and
                                                 SRAMs 141.2 mW)
static drop VDD, VSS     0.117%, 0.096%          0.374%, 0.286%
DRC, LVS, antennas       clean                   clean
mutants, all / control   29 of 30, 18 of 20      27 of 30, 18 of 20
lines, branches          99.7%, 97.8%            99.5%, 99.0%
=======================  ======================  ======================

The worst paths: in the tile, setup from ``dir_in_valid[4]`` into the
activity counter's enable register, and hold from a direction-store enable
into a unit's tag register through its scan input. In the top, setup inside
the projector's multiplier pipeline, and hold from the drain buffer's write
data register into the SRAM's ``A_DIN``, which the design review's R11
foresaw; its 33 ps at the fast corner is the thinnest margin of the design.

The top's mutants went from 24 to 27 of 30 caught. The testbench now changes
the register inputs as soon as ``reg_req`` falls and withdraws held writes
near their commit, which caught the request taken again while an access is
busy, a survivor before. The direction-store change redrew the mutants of
that module, where two survivors had been row enables held open. The whole
run also set aside mutant 12 (a unit's stage clock gate held open, whose
data is used only with its valid bit), which runs of ``--only mutants``, as
in CI, kept as a survivor both at three and at six times the default
time-outs; CI therefore catches 26 of 30, exactly the bar. Three survivors
are left in the whole run, and none changes an output under the interface's
rules:

- ``u_tile1``'s direction valid register without its reset: it is on the
  free-running clock and loads zero at the first edge of any reset, while
  everything that it feeds is held in reset.
- A stuck bit of the store-row table in ``u_tile2``'s row 3 write. It
  writes row 2's lane 1 pair into row 3's word 13 cycles before row 3's own
  pair arrives. In tile 2 the only rotation that reads row 3 from the store
  starts 7 cycles after row 3's vectoring, and it reads lane 1 of the
  previous pixel's word before the wrong write and of its own pixel's word
  after the right one.
- A grant bit of the drain arbiter that reaches ``u_tile1`` only while its
  drain FIFO is empty; the drain pattern repeats in every block, and a probe
  saw it only then.

Not run: the kit's density rules (the sign-off's drc leaves them out unless
asked, and the block carries no metal fill, which the chip adds with
TopMetal2).
