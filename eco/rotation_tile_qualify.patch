# Qualification of the tile's metal-only change: bit 0 of row 12 of the
# direction store (u_direction.g_row[12].g_stored.value[0]), 298 um from
# cluster c0, is taken over by c0's spares. The bit loads delayed_bits_q[0]
# when lane 0 writes row 12 and holds otherwise. The netlist builds this as
# !((!d | hold) & !(q & hold)), where hold (_08695_) is the row's own hold
# select. The original flop and gates stay where they are, with their inputs
# driven, and the flop stays in its scan chain.
#
# The hold select is read as the row gives it and is not rebuilt from its
# inputs, because one of them, the slot decode _00180_, lies on a path with
# 0.62 ns of setup slack at the slow corner, and a tap from c0 cost that path
# 0.73 ns.

spare spare_c0_inv0
spare spare_c0_nand0
spare spare_c0_oai0
spare spare_c0_dff0
spare spare_c0_cg

# New bit and held bit
net eco_row12_value0_bit_n
net eco_row12_value0_held_n
connect spare_c0_inv0/A u_direction.delayed_bits_q[0]
connect spare_c0_inv0/Y eco_row12_value0_bit_n
connect spare_c0_nand0/A spare_c0_q0
connect spare_c0_nand0/B _08695_
connect spare_c0_nand0/Y eco_row12_value0_held_n

# Write or hold into the spare flop
# The flop keeps its own tie on RESET_B, since the store has no reset.
net eco_row12_value0_next
connect spare_c0_oai0/A1 eco_row12_value0_bit_n
connect spare_c0_oai0/A2 _08695_
connect spare_c0_oai0/B1 eco_row12_value0_held_n
connect spare_c0_oai0/Y eco_row12_value0_next
connect spare_c0_dff0/D eco_row12_value0_next

# Clock
# The cluster's gate opens with the row's own gate, on row_enable_q. Both
# gates hang behind the tile's activity gate, so the spare flop is clocked
# as the bit that it replaces.
connect spare_c0_cg/GATE u_direction.g_row[12].g_stored.row_enable_q

# The read of value[0] moves to the spare's output. The original's hold
# input keeps reading the original.
connect _15193_/A1 spare_c0_q0
