# Qualification of the tile's metal-only change: bit 0 of the rotation
# unit's first gain stage (x_partial[0]), some 260 um from cluster c3, is
# taken over by c3's spares. The bit loads a ^ u ^ v, where a is the carry
# of the sum below it (a21oi _14701_ on _03103_, _03106_ and _03107_), and
# u and v are the two terms of the bit (_03063_, _03056_). The original
# flop and gates stay where they are, with their inputs driven, and the
# flop stays in its scan chain.

spare spare_c3_nand0
spare spare_c3_inv0
spare spare_c3_nor5
spare spare_c3_nand1
spare spare_c3_mux0
spare spare_c3_xor0
spare spare_c3_dff0
spare spare_c3_cg

# Carry a = !((_03103_ & _03106_) | _03107_)
net eco_x_partial0_carry_nand
net eco_x_partial0_carry_and
net eco_x_partial0_carry
connect spare_c3_nand0/A _03103_
connect spare_c3_nand0/B _03106_
connect spare_c3_nand0/Y eco_x_partial0_carry_nand
connect spare_c3_inv0/A eco_x_partial0_carry_nand
connect spare_c3_inv0/Y eco_x_partial0_carry_and
connect spare_c3_nor5/A eco_x_partial0_carry_and
connect spare_c3_nor5/B _03107_
connect spare_c3_nor5/Y eco_x_partial0_carry

# Terms u ^ v, as u ? !(u & v) : v
net eco_x_partial0_terms_nand
net eco_x_partial0_terms
connect spare_c3_nand1/A _03063_
connect spare_c3_nand1/B _03056_
connect spare_c3_nand1/Y eco_x_partial0_terms_nand
connect spare_c3_mux0/S _03063_
connect spare_c3_mux0/A0 _03056_
connect spare_c3_mux0/A1 eco_x_partial0_terms_nand
connect spare_c3_mux0/X eco_x_partial0_terms

# Sum into the spare flop
# The flop keeps its own tie on RESET_B: x_partial has no reset, and the
# original's tie net already serves eight pins, the kit's fanout limit.
net eco_x_partial0_next
connect spare_c3_xor0/A eco_x_partial0_carry
connect spare_c3_xor0/B eco_x_partial0_terms
connect spare_c3_xor0/X eco_x_partial0_next
connect spare_c3_dff0/D eco_x_partial0_next

# Clock
# The cluster's gate opens with the first gain stage, on valid[8]. It already
# hangs behind the tile's activity gate, as the gain stage's own gate does, so
# the spare flop is clocked exactly as the bit it replaces.
connect spare_c3_cg/GATE g_unit[0].u_unit.valid[8]

# The functional load of x_partial[0] moves to the spare's output
connect _13036_/A_N spare_c3_q0
