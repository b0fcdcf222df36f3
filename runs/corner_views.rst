Tile views with corner wires (not taken)
========================================

Runs ``corner_views``: the tile's hand-off views written from parasitics
whose capacitances were scaled as sign-off scales the kit's nominal
extraction rules (1.12 at the slow corner, 0.88 at the fast one), then
``make top-gds``. Tried twice, on commit 75801a3's RTL and on the frozen RTL
of commit 1e91366.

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
