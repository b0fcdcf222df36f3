Tile views with corner wires (not taken)
========================================

Runs ``corner_views``: the tile's hand-off views written from parasitics
whose capacitances were scaled as sign-off scales the kit's nominal
extraction rules (1.12 at the slow corner, 0.88 at the fast one), then
``make top-gds``. Tried twice at two units, on commit 75801a3's RTL and on
the frozen RTL of commit 1e91366, and a third time at one unit (below).

The kit's extraction rules hold one set of values, so every corner's view of
the tile, and the top's too, is timed on nominal wires. Sign-off times each
level alone at maximum RC (slow) and minimum RC (fast), but the top reads the
tile's arcs from the views. Scaled, the tile's worst slack in the views
session went from +0.61 to +0.52 ns at the slow corner and hold stayed at
+0.05 ns at the fast one.

The new slow view changed the top's synthesis, and its placement then put
the factor drain's arbiter and entry register, the direction-bus OR and the
latency monitor's taps a little differently into the crossing of the two
channels. The top's first global route, which must end without overflow,
did not:

=====================  ===============  ========================================
RTL                    Overflow         Where
=====================  ===============  ========================================
commit 75801a3         1 gcell edge     (1260, 907) um, channel east of the
                                        crossing, at u_tile3's corner pins
frozen, 1e91366        17 gcell edges   1260 to 1296 um by 871 to 907 um, the
                                        crossing and the horizontal channel
=====================  ===============  ========================================

Routability-driven placement made the first case worse (85 edges). Both
attempts were reverted, so the views stay on nominal wires. The boundary
arcs of the tile are therefore a little optimistic for setup at the slow
corner and for hold at the fast one; the flat timing run over both levels,
also on nominal wires, keeps +0.322 ns of hold at the tile ports at the fast
corner (run ``clean_signoff``). The crossing is the top's most crowded place, and small changes of
the tile's timing move its congestion; a channel wider than the 40 um that
the specification allows would relieve it.

Third attempt, one unit a tile
------------------------------

On the one-unit design (RTL of commit 22c1bcc, floorplan of commit bfa5ef1,
whose placement regions cleared the crossing), the tile's views were written
again from its final database with each corner's SPEF scaled before it was
read, in a clone of the build, and the top was built from them through
routing and its views. The crossing now had room: global route ended without
overflow, and detailed routing with no DRC or antenna violation.

=======================================  ==============  ==============
Slack (ns)                               Nominal views   Scaled views
=======================================  ==============  ==============
tile views session, slow setup           0.55            0.43
top, global route, setup                 +0.496          +0.327
top, global route after the tree, setup  +0.25           +0.02
top, routed, setup / hold (flow)         +0.35 / +0.10   +0.05 / +0.11
sign-off slack only, slow setup          +0.533          +0.012
flat timing over both levels, setup      +0.540          -0.021
=======================================  ==============  ==============

The new slow view changed the top's synthesis (15,334 cells against
15,369), and with it placement, the tree and repair. The worst path in the
flow, in sign-off and in flat timing is then inside the top and crosses no
tile: ``sco_tready`` to the score FIFO's output register. Hold repair after
the tree put a 0.61 ns delay cell on the ``sco_tready`` input where the
nominal build has a 0.32 ns one, and with the smaller cell swapped in by hand
the setup slack came back to +0.354 ns. The tiles' ports kept at least
+0.48 ns of setup.

The scaled views were not taken, since the flat timing check fails on them.
Taking them needs a fix for the score stream's ready path (an input delay for
``sco_tready`` that holds a minimum from the fabric bridge, or a resize in the
ECO stage) and a whole sign-off of that build, which was not run. The other
sign-off checks, power, scan and the hand-off checks were not run on the
scaled build.
