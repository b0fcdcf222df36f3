# Qualification of the top's metal-only change: bit 17 of the register
# port's block counter (blocks[17]) is taken over by the spares of the
# register cluster c0, some 190 um away. The bit loads b17 ^ (b16 & c16),
# where c16 = !net4876 is the carry into bit 16. The original flop and gates
# stay where they are, with their inputs driven, and the flop stays in its
# scan chain.

spare spare_c0_inv0
spare spare_c0_nor0
spare spare_c0_xor0
spare spare_c0_buf0
spare spare_c0_dff0
spare spare_c0_cg

# Carry into bit 17, b16 & !net4876
net eco_blocks17_b16_n
net eco_blocks17_carry
connect spare_c0_inv0/A u_register_port.blocks[16]
connect spare_c0_inv0/Y eco_blocks17_b16_n
connect spare_c0_nor0/A net4876
connect spare_c0_nor0/B eco_blocks17_b16_n
connect spare_c0_nor0/Y eco_blocks17_carry

# Next count into the spare flop
net eco_blocks17_next
connect spare_c0_xor0/A spare_c0_q0
connect spare_c0_xor0/B eco_blocks17_carry
connect spare_c0_xor0/X eco_blocks17_next
connect spare_c0_dff0/D eco_blocks17_next

# Counter reset
# The reset tree's leaf of blocks[17] already drives 8 pins, the kit's
# fanout limit, so the cluster's buffer takes that pin and drives both flops.
net eco_blocks17_reset
connect spare_c0_buf0/A reset_tree_0_1_73_net
connect spare_c0_buf0/X eco_blocks17_reset
connect u_register_port.blocks[17]$_DFF_PP0_/RESET_B eco_blocks17_reset
connect spare_c0_dff0/RESET_B eco_blocks17_reset

# Clock
# The cluster's gate opens with the counter's own gate, on net4892. Both
# gates take the root clock.
connect spare_c0_cg/GATE net4892

# The other loads of blocks[17] move to the spare's output. The
# original's own increment keeps reading the original.
connect remap8080/B spare_c0_q0
connect u_register_port._04943_/B spare_c0_q0
connect u_register_port._07621_/B spare_c0_q0
