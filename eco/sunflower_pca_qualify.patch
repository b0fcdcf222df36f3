# Qualification of the top's metal-only change: bit 17 of the register
# port's block counter (blocks[17]) is taken over by the spares of the
# register cluster c0, some 160 um away. The bit loads b17 ^ (b16 & c16),
# where c16 = a & b14 & b15 is the carry into bit 16 and a the carry into
# bit 14 (_03751_). The original flop and gates stay where they are, with
# their inputs driven, and the flop stays in its scan chain.

spare spare_c0_inv0
spare spare_c0_nand0
spare spare_c0_nor0
spare spare_c0_mux0
spare spare_c0_xor0
spare spare_c0_dff0
spare spare_c0_cg

# Carry into bit 16, a & b14 & b15, as !(!a | !(b14 & b15))
net eco_blocks17_a_n
net eco_blocks17_b1415_n
net eco_blocks17_carry16
connect spare_c0_inv0/A u_register_port._03751_
connect spare_c0_inv0/Y eco_blocks17_a_n
connect spare_c0_nand0/A u_register_port.blocks[14]
connect spare_c0_nand0/B u_register_port.blocks[15]
connect spare_c0_nand0/Y eco_blocks17_b1415_n
connect spare_c0_nor0/A eco_blocks17_a_n
connect spare_c0_nor0/B eco_blocks17_b1415_n
connect spare_c0_nor0/Y eco_blocks17_carry16

# Carry into bit 17, b16 & c16, as b16 ? c16 : b16
net eco_blocks17_carry17
connect spare_c0_mux0/S u_register_port.blocks[16]
connect spare_c0_mux0/A0 u_register_port.blocks[16]
connect spare_c0_mux0/A1 eco_blocks17_carry16
connect spare_c0_mux0/X eco_blocks17_carry17

# Next count into the spare flop, which takes the counter's reset
net eco_blocks17_next
connect spare_c0_xor0/A spare_c0_q0
connect spare_c0_xor0/B eco_blocks17_carry17
connect spare_c0_xor0/X eco_blocks17_next
connect spare_c0_dff0/D eco_blocks17_next
connect spare_c0_dff0/RESET_B net7442

# Clock: the cluster's gate opens with the counter's own gate, whose clock
# is the same root clock
connect spare_c0_cg/GATE net6308

# The functional load of blocks[17] moves to the spare's output
connect u_register_port._04917_/A spare_c0_q0
