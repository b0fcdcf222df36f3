Release 1.6
===========

Release 1.6 of Sunflower-PCA is commit 30147e8 on main. It takes out of the
register port the logic that release 1.5's repair had added and that no
input could make matter, so that the top passes its mutants check, and lays
the top out again. Both levels are signed off, and the exit criteria are
met. The commits after it add this record, the README, the pictures and the
documents' figures, which sign-off does not read. The design review's
finding on this release is R44.

Run
---

``make signoff RELEASE=1`` on a clean clone of 30147e8 in ``/work`` (so that
the lock was compared), with an empty build folder and an empty home folder,
built both levels from the sources and ran every step, in 26 minutes::

    PASS tile-gds (26 s)
    PASS tile-views (4 s)
    PASS top-gds (40 s)
    PASS top-views (8 s)
    PASS feed-points (5 s)
    PASS signoff-tile (456 s)
    PASS signoff-top (744 s)
    PASS check-gating (5 s)
    PASS check-xreset (0 s)
    PASS check-scan-tile (11 s)
    PASS check-scan-top (28 s)
    PASS check-scan-window-reject (1 s)
    PASS check-power (189 s)
    PASS check-flat-timing (11 s)
    PASS handoff (4 s)
    PASS exit-summary (1 s)
    ci: 16 passed, 0 failed

Both levels ran ``signoff run --release`` with their own configurations::

    SIGNOFF PASS rotation_tile: 30 passed; not applicable: frozen, macros, levels, faults
    SIGNOFF PASS sunflower_pca: 32 passed; not applicable: frozen, faults
    EXIT CRITERIA PASS   (checkout: commit 30147e8a4d6b, tree clean)

The lock, the committed views and the record (26 of 26 figures as recorded,
written with ``--record`` on a rehearsal on the working build) passed. The
hand-off manifest is committed as ``runs/release_1_6_manifest.txt``. Its GDS
digests equal those of the working build, and the tile's equals release
1.5's.

A first release run on commit 42f1255 gave the same verdicts in 31
minutes. Its top's clock tree was kept from inverters by a switch of the
router's own, and 30147e8 gives the tree the kit's five buffers as its cell
list, an option of OpenROAD's, instead. The tree and the GDS came out the
same, and the two runs' hand-off manifests are equal file for file but for
the commit line. CI (``make ci``) passed on clean clones with an empty home
folder, 12 steps in 11 minutes on 42f1255 beside the first release run and
in 9 minutes on 029173b.

Cause
-----

The top's mutants check on release 1.5 (commit 0250209) caught 25 of its 30
drawn mutants against a bar of 26::

    fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)
    survivor 19 (all): rtl/sync_2ff.sv:14: u_register_port.u_acknowledge_sync.stage2 is never reset
    survivor 30 (all): rtl/register_port.sv:130: u_register_port.access_busy stuck at 0 in '!access_busy', in the logic of u_register_port.take
    survivor 102 (control): rtl/reset_sync.sv:16: u_handshake_reset.stage1 stuck at 1
    survivor 108 (control): rtl/register_port.sv:171: u_register_port.take stuck at 1 as the condition of 'if (take) begin', in the logic of u_register_port.access_address

All four lay in logic that release 1.5's repair of the register port had
added and that no input could make matter. The acknowledge synchronizer's
reset repeated what its input held through the port's reset. clk copied the
port's field registers, which already held still from the take until the
served phase returned, into access registers of its own, so the condition
of that copy and the busy term of the take changed nothing. The
handshake's reset synchronizer on clk released two flops that stood at 0
with 0 at their inputs, since no request can be taken until a reg_clk edge
after the port's own reset has ended. The check's proofs end at their CPU
limit on a design of this size, so the four counted as survivors.

Mend
----

Two RTL commits remove that logic and keep the handshake of the interface
(sections Handshake, Resets and Where requests meet):

- 3a427a9: clk reads the field registers at the edge that carries the access
  out, and the access registers, their clock gate, the take step and the
  registered EIGEN write group go. ``access_busy`` is the request's
  outstanding one clk edge before, so the access is still carried out at the
  second clk edge after the synchronized request shows. The pending set's
  clock gates open only at the edge that writes. The acknowledge
  synchronizer has no reset, and the request synchronizer clears only its
  output stage. ``reg_rdata`` loads at every access carried out, which the
  interface allows for a write. ``reg_ack`` rises when the served phase
  returns with ``reg_req`` high.
- dc6e7cd: the served phase and the request synchronizer's output stage take
  the port's synchronized reset from reg_clk, and ``u_handshake_reset``
  goes.

A first cut of 3a427a9 took a request at a rising edge of ``reg_req`` alone,
and the reg_reset run failed on it::

    BENCH FAIL reg_reset: no acknowledge for the access to 09 (cycle 14885, 111903000)

The processor raised the request between the rise of ``reg_rst_n`` and the
end of the port's reset, so the edge that saw it high was still in reset and
the next one no longer saw a rising edge. The arm flag now keeps its value
while the port is in reset, and a take needs the port out of reset, which
the interface's Resets section now states.

The synthesized top holds 13,985 cells against 15,002, since the copy
registers and the muxes in front of them are gone. The field registers now
reach every endpoint that uses an access's address or data (4,344 endpoints
under the 15 ns bound from reg_clk to clk, 204 before). They hold from the
take until the served phase returns, and clk uses them only at the edge that
carries the access out, three clk edges after the first stage of the
synchronizer takes the new phase.

Mutants
-------

The top's draw (signoff's own seed)::

    PASS  mutants      2 of 2 items passed
        survivor 25 (all): rtl/direction_port.sv:113: u_tile3.u_direction.slot[2] stuck at 1 in 'STORE_ROW[UNITS][slot]'
        survivor 26 (all): rtl/direction_port.sv:173: u_tile1.u_direction.dir_out_valid is never reset
        survivor 32 (all): bit 1 of the value after 'if (eligible[candidate] & !granted) begin' stuck at 1 in 'or', in the logic of u_tile0.u_drain.drn_ready
        survivor 92 (control): rtl/direction_port.sv:173: u_tile1.u_direction.out_enable_q stuck at 1
        survivor 103 (control): rtl/direction_port.sv:90: 'in_valid_q[s] && STORE_ROW[UNITS][slot_next][s] == 4'(r)' stuck at 0

27 of 30 and 18 of 20 are caught. The survivors are release 1.5's 24, 25 and
32 and control 93 and 105, in the tiles' direction ports and the drain
arbiter, which no input reaches under the interface's rules. No register
port mutant survives. Draws with other seeds were run on 3a427a9 as probes
(seeds 1, 2 and 3). Seed 1 left ``u_request_sync.stage2 is never reset`` and
``u_handshake_reset.stage2 stuck at 1`` alive. The second lay in logic that
dc6e7cd removed. The first can be reached, since a request synchronizer
that keeps its old output through a register-port reset carries the last
access out again during the reset, and the testbench had no check that
could see it. Seed 1 on dc6e7cd leaves no survivor in the register port.
The probes' survivors elsewhere (the latency monitor, the engine sequencer,
the centering stream and the tiles) were not followed up, since the
sign-off draw is the only bar.

Testbench
---------

Four groups of checks were written from the interface, by someone other
than the RTL's author (commits ead044e and 693341d):

- reg_reset: a request raised while ``reg_rst_n`` is low by a processor that
  is not reset is taken after the reset ends and acknowledged within 8
  reg_clk cycles (five cases).
- reg_reset: a register-port reset after an access, with the handshake idle,
  carries nothing out again and touches no register: framing_error set
  again after its clear stays 1, a taken commit stays taken, and
  ``reg_rdata`` keeps the value that a read returned (30 cases, one and two
  accesses since the previous reset, resets falling 11 to 59 ns after
  ``reg_ack`` falls).
- dropped: the access is carried out exactly at the fourth clk edge after
  the reg_clk edge that takes the request, checked with a drop, a framing
  error and the BLOCKS count placed one edge before, at and one edge after
  it.
- every run's monitor: ``reg_rdata`` holds at every reg_clk edge while
  ``reg_ack`` is high, and the dropped run changes the register read while
  it is high.

The exact-edge checks failed when the bench assumed the fifth edge. The
other two groups were seen to fail on copies of the RTL with one fault each,
each run with ``signoff run --only design,bench``:

==========================================  ======================================================================
Copy                                        First failure
==========================================  ======================================================================
request synchronizer's output stage         reg_reset: STATUS clear as access 1 since the last register-port reset,
without its reset                           then a reset of 25.0 ns falling 11.0 ns after reg_ack fell: register 41
                                            reads 00000000, expected 00000002
served phase without its reset              reg_reset: the same case and line
read data register loading at every edge    reg_reset: reg_rdata reads 00000005 at a reg_clk edge with reg_ack high,
                                            expected 00000004 as when reg_ack rose (and core_reset, dropped and
                                            dropped_wrap)
==========================================  ======================================================================

The twelve runs take 11.8 s together (11.3 s before).

Layout
------

The change is laid out as a new run of the top, not as a metal change on
release 1.5's spares. It removes the copy registers, their clock gate and
the take logic (1,017 synthesized cells fewer) and moves the loads of the
field registers to the pending set, the read mux and the status registers,
so a metal change would leave the removed cells placed and tied and rewire
about 1,100 loads across the die. The metal-only stage is also not
qualified on release 1.5's layouts. The tile's RTL did not change, and its
layout and GDS are release 1.5's (digest 06ac78cb).

The first run of the top failed sign-off on its clock tree::

    fail port_skew/func/slow_1p08V_125C/clk: 0.54139 ns (at most 0.5), u_score_fifo.read_pointer$_DFFE_PP0P_/CLK at 2.642, mean 2.101; 7 of 149 port registers over
    fail slew/func/typ_1p20V_25C: 339.19 ps (at most 150), u_factor_drain.outstanding[1]$_DFFE_PP0P_/CLK; 5 of 4285 pins over

For this netlist the tree builder built the top's tree of inverters (422
sg13g2_inv_2, 170 sg13g2_inv_4 and more), where release 1.5's was of
buffers, and the factor drain's leaves arrived at up to 3.24 ns against a
mean of 2.29 ns at the slow corner. The stage that moves the fac_tready
registers up their branch then hung five of them on
``clknet_9_7_0_clk``, driven by an sg13g2_buf_1 240 um north of them, which
gave the slew. With the kit's buffers alone as its cells the tree is of buffers again, its
latest register arrives at 2.36 ns, no register needs moving, and the
clocks check passes (port skew 0.119 ns, worst clock slew 107.6 ps).

The crossing check then named the port's synchronized reset into the clk
side's phases as unlisted::

    fail unlisted/func: 2 crossings with no [[crossing]] entry: u_port_reset.stage2 (reg_clk) to u_register_port.u_request_sync.stage2 (clk)

It is listed as scheme other with its reason (released while both flops and
their inputs are 0), and the check passes with 11 entries.

The judged global route before the clock tree leaves no gcell edge over
capacity. The one after it leaves 5 edges over the adjusted capacity, all
with free tracks, and detailed routing ends with no violation. The feed
points and the floorplan are release 1.5's. Every placed port
buffer of the top stands within 50 um of its pin (farthest 44.2 um), so the
three pixel handshake ports that stood beyond it now stand within it. The
stricter antenna deck finds no marker at either level.

For the chip
------------

Against release 1.5, the release changes these for chip integration:

- The top's outline, keep-out, memories, supply straps and feed points are
  unchanged. Its pins keep their edges and spans, but 199 of the 260 moved
  along their edges with the new placement, so the chip must take the new
  abstract.
- The register port's ``reg_rst_n`` is released through one synchronizer,
  on ``reg_clk``, which also clears the port's phases on ``clk``.
- The tile is unchanged.

Figures
-------

The tile's layout is release 1.5's, so only the top's figures change.

======================================  ============  ============
Figure                                  Top, 1.5      Top, 1.6
======================================  ============  ============
setup slack, slow corner                +0.996 ns     +0.981 ns
hold slack, fast corner                 +0.054 ns     +0.061 ns
shift mode setup, slow corner           +15.36 ns     +15.03 ns
power, full load, slow corner           87.55 mW      87.62 mW
static drop at the feed points          0.281%        0.456%
repair buffers                          3,130         3,418
planned tree buffers                    959           954
hold buffers                            337           532
clock tree buffers and inverters        801           780
tie cells                               510           501
placed cells                            20,054        19,370
synthesized cells                       15,002        13,985
wire length                             1,811,600 um  1,740,448 um
endpoints under the clock bounds        204           4,344
mutants caught, draw of 30              25            27
mutants caught, control draw of 20      16            18
======================================  ============  ============

The design places 84,370 cells (85,054). Standard-cell power at the slow
corner from the bench's runs on the final netlists is 87.458 mW at full load
(87.394 mW), the top's own cells 9.492 mW (9.428 mW), 29.870 mW at quarter
load (34.2%) and 9.760 mW idle (11.2%). 93.34% of the design's flops stand
behind clock gates, 95.42% of the top's. Flat timing over both levels:
setup +0.435 ns (``u_tile2`` g_micro[0].x_q[3] to g_micro[1].y_q[25], as
the tile alone), hold +0.062 ns (``reg_addr[2]`` to the port's
field_address[2]), the clock's mean arrival 2.041 ns at the port registers
and 2.039 to 2.095 ns in the tiles (slow).

The worst paths at sign-off: top setup ``sco_tready`` to
``u_score_fifo.output_score[20]`` (+0.981 ns), top hold ``reg_addr[2]`` to
``u_register_port.field_address[2]`` (+0.061 ns). The top's static drop
rose to 0.456% on VSS (0.435% on VDD), worst at ``clkbuf_leaf_0_clk`` in the
channel between the tile columns, where the buffer tree puts leaf buffers
far from the straps; the cause was not traced further. The top takes 532
hold buffers (337), 192 of them on the pixel data inputs and 226 on the
pixel input's and the factor drain's write data into the SRAMs. The new
tree's arrivals at those registers are the likely cause, which was not
traced further either.

Release 1.5's record and README gave the tile's mutants as 29 of 30. Its
report says 28 of 30 (survivors 8 and 12, in the drain FIFO's output enable
and the rotation unit's saturation bound), as does this release's, and 18
of 20 in control (101 and 108).

Not done or not met
-------------------

- The tile's repair and planned-tree buffers, 1,125 and 370, make 1,495
  against the 1,486 that the repair target allows, as in release 1.5.
- LVS of the merged GDS as one layout and the kit's whole deck on the merged
  top were not run. The stricter antenna deck and the density rules were run
  on the working build's GDS, which equals the release's (``make
  layout-checks``): no antenna marker at either level, and density fails on
  every metal layer without fill, as before.
- The metal-only stage was not qualified on these layouts, and the fold's
  proofs were not run again.
- The crossing of the port's synchronized reset into the clk side's phases
  is taken on its reason by the crossing check, which does not judge
  reset-domain crossings.
- The draws with other seeds were probes only, and their survivors outside
  the register port were not followed up.
