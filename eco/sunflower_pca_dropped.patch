# Release 1.3: the dropped-frames counter DROPPED (0x44) on the spares of the
# released top. Bits 0 to 7 count in the flops of register cluster c0, bits 8
# to 15 in those of c1, each cluster's gate opened by the framing strobe. The
# read share enters each bit of the read value ahead of the read data
# register's load select, so a write to 0x44 loads nothing. Net names of the
# form netNNNN and _NNNNN_ are those of the released layout.

spare spare_c0_cg
spare spare_c0_dff0
spare spare_c0_dff1
spare spare_c0_dff2
spare spare_c0_dff3
spare spare_c0_dff4
spare spare_c0_dff5
spare spare_c0_dff6
spare spare_c0_dff7
spare spare_c1_cg
spare spare_c1_dff0
spare spare_c1_dff1
spare spare_c1_dff2
spare spare_c1_dff3
spare spare_c1_dff4
spare spare_c1_dff5
spare spare_c1_dff6
spare spare_c1_dff7

# Clock gates
# The framing strobe (u_pixel_input.framing_error, net _1825_) opens both
# gates for one cycle a drop. The hold flops stay in reset with their
# outputs open.
connect spare_c0_cg/GATE _1825_
connect spare_c1_cg/GATE _1825_

# Count flops
# Bit k of c0 is the flop on net spare_c0_qk, bit 8 + k that on spare_c1_qk,
# so the chains shift the count from bit 0 up. Resets come from four leaves
# of the core reset's tree next to the clusters.
net dropped_next0
net dropped_next1
net dropped_next2
net dropped_next3
net dropped_next4
net dropped_next5
net dropped_next6
net dropped_next7
net dropped_next8
net dropped_next9
net dropped_next10
net dropped_next11
net dropped_next12
net dropped_next13
net dropped_next14
net dropped_next15
connect spare_c0_dff0/D dropped_next0
connect spare_c0_dff2/D dropped_next1
connect spare_c0_dff4/D dropped_next2
connect spare_c0_dff6/D dropped_next3
connect spare_c0_dff1/D dropped_next4
connect spare_c0_dff3/D dropped_next5
connect spare_c0_dff5/D dropped_next6
connect spare_c0_dff7/D dropped_next7
connect spare_c1_dff0/D dropped_next8
connect spare_c1_dff2/D dropped_next9
connect spare_c1_dff4/D dropped_next10
connect spare_c1_dff6/D dropped_next11
connect spare_c1_dff1/D dropped_next12
connect spare_c1_dff3/D dropped_next13
connect spare_c1_dff5/D dropped_next14
connect spare_c1_dff7/D dropped_next15
connect spare_c0_dff0/RESET_B net11181
connect spare_c0_dff2/RESET_B net11181
connect spare_c0_dff4/RESET_B net11181
connect spare_c0_dff6/RESET_B net11181
connect spare_c0_dff1/RESET_B net5493
connect spare_c0_dff3/RESET_B net5493
connect spare_c0_dff5/RESET_B net5493
connect spare_c0_dff7/RESET_B net5493
connect spare_c1_dff0/RESET_B net7454
connect spare_c1_dff2/RESET_B net7454
connect spare_c1_dff4/RESET_B net7454
connect spare_c1_dff6/RESET_B net7454
connect spare_c1_dff1/RESET_B net7620
connect spare_c1_dff3/RESET_B net7620
connect spare_c1_dff5/RESET_B net7620
connect spare_c1_dff7/RESET_B net7620

# Increment, bits 0 to 7 (c0)
# A ripple of NAND and inverter pairs; a bit whose inverted carry is at hand
# takes an XNOR. NOR gates with one input left on its tie serve as inverters,
# and AOI22 gates with one pair left on its tie as NANDs.
spare spare_c0_inv1
spare spare_c0_inv2
spare spare_c0_inv3
spare spare_c0_inv4
spare spare_c0_inv5
spare spare_c0_nand3
spare spare_c0_nand4
spare spare_c0_nand5
spare spare_c0_nand6
spare spare_c0_nand7
spare spare_c0_nor4
spare spare_c0_nor5
spare spare_c0_aoi0
spare spare_c0_xor0
spare spare_c0_xor1
spare spare_c0_xor2
spare spare_c0_xnor0
spare spare_c0_xnor1
spare spare_c0_xnor2
spare spare_c0_xnor3
net dropped_carry2_n
net dropped_carry2
net dropped_carry3_n
net dropped_carry3
net dropped_carry4_n
net dropped_carry4
net dropped_carry5_n
net dropped_carry5
net dropped_carry6_n
net dropped_carry6
net dropped_carry7_n
net dropped_carry7
connect spare_c0_inv1/A spare_c0_q0
connect spare_c0_inv1/Y dropped_next0
connect spare_c0_xor0/A spare_c0_q1
connect spare_c0_xor0/B spare_c0_q0
connect spare_c0_xor0/X dropped_next1
connect spare_c0_nand3/A spare_c0_q0
connect spare_c0_nand3/B spare_c0_q1
connect spare_c0_nand3/Y dropped_carry2_n
connect spare_c0_xnor0/A spare_c0_q2
connect spare_c0_xnor0/B dropped_carry2_n
connect spare_c0_xnor0/Y dropped_next2
connect spare_c0_inv2/A dropped_carry2_n
connect spare_c0_inv2/Y dropped_carry2
connect spare_c0_nand4/A dropped_carry2
connect spare_c0_nand4/B spare_c0_q2
connect spare_c0_nand4/Y dropped_carry3_n
connect spare_c0_xnor1/A spare_c0_q3
connect spare_c0_xnor1/B dropped_carry3_n
connect spare_c0_xnor1/Y dropped_next3
connect spare_c0_inv3/A dropped_carry3_n
connect spare_c0_inv3/Y dropped_carry3
connect spare_c0_nand5/A dropped_carry3
connect spare_c0_nand5/B spare_c0_q3
connect spare_c0_nand5/Y dropped_carry4_n
connect spare_c0_xnor2/A spare_c0_q4
connect spare_c0_xnor2/B dropped_carry4_n
connect spare_c0_xnor2/Y dropped_next4
connect spare_c0_inv4/A dropped_carry4_n
connect spare_c0_inv4/Y dropped_carry4
connect spare_c0_nand6/A dropped_carry4
connect spare_c0_nand6/B spare_c0_q4
connect spare_c0_nand6/Y dropped_carry5_n
connect spare_c0_xnor3/A spare_c0_q5
connect spare_c0_xnor3/B dropped_carry5_n
connect spare_c0_xnor3/Y dropped_next5
connect spare_c0_inv5/A dropped_carry5_n
connect spare_c0_inv5/Y dropped_carry5
connect spare_c0_nand7/A dropped_carry5
connect spare_c0_nand7/B spare_c0_q5
connect spare_c0_nand7/Y dropped_carry6_n
connect spare_c0_nor4/A dropped_carry6_n
connect spare_c0_nor4/Y dropped_carry6
connect spare_c0_xor1/A spare_c0_q6
connect spare_c0_xor1/B dropped_carry6
connect spare_c0_xor1/X dropped_next6
connect spare_c0_aoi0/A1 dropped_carry6
connect spare_c0_aoi0/A2 spare_c0_q6
connect spare_c0_aoi0/Y dropped_carry7_n
connect spare_c0_nor5/A dropped_carry7_n
connect spare_c0_nor5/Y dropped_carry7
connect spare_c0_xor2/A spare_c0_q7
connect spare_c0_xor2/B dropped_carry7
connect spare_c0_xor2/X dropped_next7

# Carry into bit 8
# The product of bits 0 to 7 as a tree of pairs, so that the upper byte does
# not wait for the ripple of the lower one: NANDs of the pairs in c0, NORs of
# the nibbles and their NAND in c1.
spare spare_c0_aoi1
spare spare_c0_aoi2
spare spare_c0_aoi3
spare spare_c1_nor2
spare spare_c1_nor3
spare spare_c1_nand7
net dropped_pair23_n
net dropped_pair45_n
net dropped_pair67_n
net dropped_nibble0
net dropped_nibble1
net dropped_carry8_n
connect spare_c0_aoi2/A1 spare_c0_q2
connect spare_c0_aoi2/A2 spare_c0_q3
connect spare_c0_aoi2/Y dropped_pair23_n
connect spare_c0_aoi3/A1 spare_c0_q4
connect spare_c0_aoi3/A2 spare_c0_q5
connect spare_c0_aoi3/Y dropped_pair45_n
connect spare_c0_aoi1/A1 spare_c0_q6
connect spare_c0_aoi1/A2 spare_c0_q7
connect spare_c0_aoi1/Y dropped_pair67_n
connect spare_c1_nor2/A dropped_carry2_n
connect spare_c1_nor2/B dropped_pair23_n
connect spare_c1_nor2/Y dropped_nibble0
connect spare_c1_nor3/A dropped_pair45_n
connect spare_c1_nor3/B dropped_pair67_n
connect spare_c1_nor3/Y dropped_nibble1
connect spare_c1_nand7/A dropped_nibble0
connect spare_c1_nand7/B dropped_nibble1
connect spare_c1_nand7/Y dropped_carry8_n

# Increment, bits 8 to 15 (c1)
spare spare_c1_inv1
spare spare_c1_inv2
spare spare_c1_inv3
spare spare_c1_inv4
spare spare_c1_inv5
spare spare_c1_nand0
spare spare_c1_nand1
spare spare_c1_nand2
spare spare_c1_nand3
spare spare_c1_nand4
spare spare_c1_nand5
spare spare_c1_nand6
spare spare_c1_nor0
spare spare_c1_nor1
spare spare_c1_xor0
spare spare_c1_xor1
spare spare_c1_xor2
spare spare_c1_xor3
spare spare_c1_xnor0
spare spare_c1_xnor1
spare spare_c1_xnor2
spare spare_c1_xnor3
net dropped_carry8
net dropped_carry9_n
net dropped_carry9
net dropped_carry10_n
net dropped_carry10
net dropped_carry11_n
net dropped_carry11
net dropped_carry12_n
net dropped_carry12
net dropped_carry13_n
net dropped_carry13
net dropped_carry14_n
net dropped_carry14
net dropped_carry15_n
connect spare_c1_inv1/A dropped_carry8_n
connect spare_c1_inv1/Y dropped_carry8
connect spare_c1_xnor0/A spare_c1_q0
connect spare_c1_xnor0/B dropped_carry8_n
connect spare_c1_xnor0/Y dropped_next8
connect spare_c1_nand0/A dropped_carry8
connect spare_c1_nand0/B spare_c1_q0
connect spare_c1_nand0/Y dropped_carry9_n
connect spare_c1_xnor1/A spare_c1_q1
connect spare_c1_xnor1/B dropped_carry9_n
connect spare_c1_xnor1/Y dropped_next9
connect spare_c1_inv2/A dropped_carry9_n
connect spare_c1_inv2/Y dropped_carry9
connect spare_c1_nand1/A dropped_carry9
connect spare_c1_nand1/B spare_c1_q1
connect spare_c1_nand1/Y dropped_carry10_n
connect spare_c1_xnor2/A spare_c1_q2
connect spare_c1_xnor2/B dropped_carry10_n
connect spare_c1_xnor2/Y dropped_next10
connect spare_c1_inv3/A dropped_carry10_n
connect spare_c1_inv3/Y dropped_carry10
connect spare_c1_nand2/A dropped_carry10
connect spare_c1_nand2/B spare_c1_q2
connect spare_c1_nand2/Y dropped_carry11_n
connect spare_c1_inv4/A dropped_carry11_n
connect spare_c1_inv4/Y dropped_carry11
connect spare_c1_xor0/A spare_c1_q3
connect spare_c1_xor0/B dropped_carry11
connect spare_c1_xor0/X dropped_next11
connect spare_c1_nand3/A dropped_carry11
connect spare_c1_nand3/B spare_c1_q3
connect spare_c1_nand3/Y dropped_carry12_n
connect spare_c1_inv5/A dropped_carry12_n
connect spare_c1_inv5/Y dropped_carry12
connect spare_c1_xor1/A spare_c1_q4
connect spare_c1_xor1/B dropped_carry12
connect spare_c1_xor1/X dropped_next12
connect spare_c1_nand4/A dropped_carry12
connect spare_c1_nand4/B spare_c1_q4
connect spare_c1_nand4/Y dropped_carry13_n
connect spare_c1_nor0/A dropped_carry13_n
connect spare_c1_nor0/Y dropped_carry13
connect spare_c1_xor2/A spare_c1_q5
connect spare_c1_xor2/B dropped_carry13
connect spare_c1_xor2/X dropped_next13
connect spare_c1_nand5/A dropped_carry13
connect spare_c1_nand5/B spare_c1_q5
connect spare_c1_nand5/Y dropped_carry14_n
connect spare_c1_nor1/A dropped_carry14_n
connect spare_c1_nor1/Y dropped_carry14
connect spare_c1_xor3/A spare_c1_q6
connect spare_c1_xor3/B dropped_carry14
connect spare_c1_xor3/X dropped_next14
connect spare_c1_nand6/A dropped_carry14
connect spare_c1_nand6/B spare_c1_q6
connect spare_c1_nand6/Y dropped_carry15_n
connect spare_c1_xnor3/A spare_c1_q7
connect spare_c1_xnor3/B dropped_carry15_n
connect spare_c1_xnor3/Y dropped_next15

# Address decode (c0)
# The select of 0x44 is the product of NOR pairs of the zero bits and a NAND
# of bits 6 and 2. Its inverse goes to an inverter in each cluster that takes
# a read share, to c2 and c3 through buffers.
spare spare_c0_nor0
spare spare_c0_nor1
spare spare_c0_nor2
spare spare_c0_nor3
spare spare_c0_nand0
spare spare_c0_nand1
spare spare_c0_nand2
spare spare_c0_inv0
spare spare_c0_buf0
spare spare_c1_inv0
spare spare_c2_inv0
spare spare_c2_buf0
spare spare_c3_inv0
net dropped_address75_zero
net dropped_address43_zero
net dropped_address10_zero
net dropped_address62_n
net dropped_address7543_n
net dropped_address_upper
net dropped_select_n
net dropped_select_n_c2
net dropped_select_n_c3
net dropped_select_c0
net dropped_select_c1
net dropped_select_c2
net dropped_select_c3
connect spare_c0_nor0/A u_register_port.access_address[7]
connect spare_c0_nor0/B u_register_port.access_address[5]
connect spare_c0_nor0/Y dropped_address75_zero
connect spare_c0_nor1/A u_register_port.access_address[4]
connect spare_c0_nor1/B u_register_port.access_address[3]
connect spare_c0_nor1/Y dropped_address43_zero
connect spare_c0_nor2/A u_register_port.access_address[1]
connect spare_c0_nor2/B u_register_port.access_address[0]
connect spare_c0_nor2/Y dropped_address10_zero
connect spare_c0_nand0/A u_register_port.access_address[6]
connect spare_c0_nand0/B u_register_port.access_address[2]
connect spare_c0_nand0/Y dropped_address62_n
connect spare_c0_nand1/A dropped_address75_zero
connect spare_c0_nand1/B dropped_address43_zero
connect spare_c0_nand1/Y dropped_address7543_n
connect spare_c0_nor3/A dropped_address7543_n
connect spare_c0_nor3/B dropped_address62_n
connect spare_c0_nor3/Y dropped_address_upper
connect spare_c0_nand2/A dropped_address_upper
connect spare_c0_nand2/B dropped_address10_zero
connect spare_c0_nand2/Y dropped_select_n
connect spare_c0_inv0/A dropped_select_n
connect spare_c0_inv0/Y dropped_select_c0
connect spare_c1_inv0/A dropped_select_n
connect spare_c1_inv0/Y dropped_select_c1
connect spare_c0_buf0/A dropped_select_n
connect spare_c0_buf0/X dropped_select_n_c2
connect spare_c2_inv0/A dropped_select_n_c2
connect spare_c2_inv0/Y dropped_select_c2
connect spare_c2_buf0/A dropped_select_n_c2
connect spare_c2_buf0/X dropped_select_n_c3
connect spare_c3_inv0/A dropped_select_n_c3
connect spare_c3_inv0/Y dropped_select_c3

# Read share
# Bit k of the read value reaches the read data register's o21ai as its
# inverse, value_n (pin A1, A2 for bit 2), which the load select passes only on
# a read. It becomes value_n & !(select & count[k]): a NAND, then a
# multiplexer as an AND (n ? value_n : n), in the cluster nearest the bit's
# read path. Bits 6 and 14 take an XNOR of value_n with the NAND instead, which
# gives the same, since value_n is 1 whenever the select is. Counts that
# travel to c3 leave through buffers.
spare spare_c0_buf1
spare spare_c1_buf0
spare spare_c1_buf1
spare spare_c2_buf1
net dropped_count4_far
net dropped_count6_far
net dropped_count10_far
net dropped_count14_far
connect spare_c0_buf1/A spare_c0_q4
connect spare_c0_buf1/X dropped_count4_far
connect spare_c2_buf1/A spare_c0_q6
connect spare_c2_buf1/X dropped_count6_far
connect spare_c1_buf0/A spare_c1_q2
connect spare_c1_buf0/X dropped_count10_far
connect spare_c1_buf1/A spare_c1_q6
connect spare_c1_buf1/X dropped_count14_far

# Bits 2, 5 and 13 (c0)
spare spare_c0_aoi4
spare spare_c0_mux3
spare spare_c0_aoi5
spare spare_c0_mux1
spare spare_c0_aoi6
spare spare_c0_mux2
net dropped_count2_select_n
net dropped_value2_n
net dropped_count5_select_n
net dropped_value5_n
net dropped_count13_select_n
net dropped_value13_n
connect spare_c0_aoi4/A1 dropped_select_c0
connect spare_c0_aoi4/A2 spare_c0_q2
connect spare_c0_aoi4/Y dropped_count2_select_n
connect spare_c0_mux3/S dropped_count2_select_n
connect spare_c0_mux3/A0 dropped_count2_select_n
connect spare_c0_mux3/A1 net10672
connect spare_c0_mux3/X dropped_value2_n
connect remap10727/A2 dropped_value2_n
connect spare_c0_aoi5/A1 dropped_select_c0
connect spare_c0_aoi5/A2 spare_c0_q5
connect spare_c0_aoi5/Y dropped_count5_select_n
connect spare_c0_mux1/S dropped_count5_select_n
connect spare_c0_mux1/A0 dropped_count5_select_n
connect spare_c0_mux1/A1 u_register_port._00616_
connect spare_c0_mux1/X dropped_value5_n
connect u_register_port._04453_/A1 dropped_value5_n
connect spare_c0_aoi6/A1 dropped_select_c0
connect spare_c0_aoi6/A2 spare_c1_q5
connect spare_c0_aoi6/Y dropped_count13_select_n
connect spare_c0_mux2/S dropped_count13_select_n
connect spare_c0_mux2/A0 dropped_count13_select_n
connect spare_c0_mux2/A1 u_register_port._00984_
connect spare_c0_mux2/X dropped_value13_n
connect u_register_port._04821_/A1 dropped_value13_n

# Bits 3, 7, 11 and 15 (c1)
spare spare_c1_aoi0
spare spare_c1_mux0
spare spare_c1_aoi1
spare spare_c1_mux1
spare spare_c1_aoi2
spare spare_c1_mux2
spare spare_c1_aoi3
spare spare_c1_mux3
net dropped_count3_select_n
net dropped_value3_n
net dropped_count7_select_n
net dropped_value7_n
net dropped_count11_select_n
net dropped_value11_n
net dropped_count15_select_n
net dropped_value15_n
connect spare_c1_aoi0/A1 dropped_select_c1
connect spare_c1_aoi0/A2 spare_c0_q3
connect spare_c1_aoi0/Y dropped_count3_select_n
connect spare_c1_mux0/S dropped_count3_select_n
connect spare_c1_mux0/A0 dropped_count3_select_n
connect spare_c1_mux0/A1 u_register_port._00524_
connect spare_c1_mux0/X dropped_value3_n
connect u_register_port._04362_/A1 dropped_value3_n
connect spare_c1_aoi1/A1 dropped_select_c1
connect spare_c1_aoi1/A2 spare_c0_q7
connect spare_c1_aoi1/Y dropped_count7_select_n
connect spare_c1_mux1/S dropped_count7_select_n
connect spare_c1_mux1/A0 dropped_count7_select_n
connect spare_c1_mux1/A1 net4624
connect spare_c1_mux1/X dropped_value7_n
connect u_register_port._04545_/A1 dropped_value7_n
connect spare_c1_aoi2/A1 dropped_select_c1
connect spare_c1_aoi2/A2 spare_c1_q3
connect spare_c1_aoi2/Y dropped_count11_select_n
connect spare_c1_mux2/S dropped_count11_select_n
connect spare_c1_mux2/A0 dropped_count11_select_n
connect spare_c1_mux2/A1 net4626
connect spare_c1_mux2/X dropped_value11_n
connect u_register_port._04729_/A1 dropped_value11_n
connect spare_c1_aoi3/A1 dropped_select_c1
connect spare_c1_aoi3/A2 spare_c1_q7
connect spare_c1_aoi3/Y dropped_count15_select_n
connect spare_c1_mux3/S dropped_count15_select_n
connect spare_c1_mux3/A0 dropped_count15_select_n
connect spare_c1_mux3/A1 net4629
connect spare_c1_mux3/X dropped_value15_n
connect u_register_port._04913_/A1 dropped_value15_n

# Bits 0, 1 and 9 (c2)
# Bits 1 and 9 take the count at the D input of the NOR4 that makes
# value_n, whose input there is 0 whenever the select is, as a multiplexer
# (select ? count : input). The NOR4 then drives its own short wire, not the
# way to the cluster and back.
spare spare_c2_nand0
spare spare_c2_mux0
spare spare_c2_mux1
spare spare_c2_mux3
net dropped_count0_select_n
net dropped_value0_n
net dropped_value1_term
net dropped_value9_term
connect spare_c2_nand0/A dropped_select_c2
connect spare_c2_nand0/B spare_c0_q0
connect spare_c2_nand0/Y dropped_count0_select_n
connect spare_c2_mux0/S dropped_count0_select_n
connect spare_c2_mux0/A0 dropped_count0_select_n
connect spare_c2_mux0/A1 net4620
connect spare_c2_mux0/X dropped_value0_n
connect u_register_port._04121_/A1 dropped_value0_n
connect spare_c2_mux1/S dropped_select_c2
connect spare_c2_mux1/A0 u_register_port._00333_
connect spare_c2_mux1/A1 spare_c0_q1
connect spare_c2_mux1/X dropped_value1_term
connect u_register_port._04169_/D dropped_value1_term
connect spare_c2_mux3/S dropped_select_c2
connect spare_c2_mux3/A0 u_register_port._00799_
connect spare_c2_mux3/A1 spare_c1_q1
connect spare_c2_mux3/X dropped_value9_term
connect u_register_port._04635_/D dropped_value9_term

# Bits 4, 6, 8, 10, 12 and 14 (c3)
# Bit 8 takes the count at its NOR4's D input, as bits 1 and 9 do, from the
# multiplexer nearest that NOR4. Bits 6 and 14 take XNORs.
spare spare_c3_mux0
spare spare_c3_nand0
spare spare_c3_mux1
spare spare_c3_nand1
spare spare_c3_xnor0
spare spare_c3_nand2
spare spare_c3_mux2
spare spare_c3_nand3
spare spare_c3_mux3
spare spare_c3_nand4
spare spare_c3_xnor1
net dropped_value8_term
net dropped_count4_select_n
net dropped_value4_n
net dropped_count6_select_n
net dropped_value6_n
net dropped_count10_select_n
net dropped_value10_n
net dropped_count12_select_n
net dropped_value12_n
net dropped_count14_select_n
net dropped_value14_n
connect spare_c3_mux0/S dropped_select_c3
connect spare_c3_mux0/A0 u_register_port._00754_
connect spare_c3_mux0/A1 spare_c1_q0
connect spare_c3_mux0/X dropped_value8_term
connect u_register_port._04590_/D dropped_value8_term
connect spare_c3_nand0/A dropped_select_c3
connect spare_c3_nand0/B dropped_count4_far
connect spare_c3_nand0/Y dropped_count4_select_n
connect spare_c3_mux1/S dropped_count4_select_n
connect spare_c3_mux1/A0 dropped_count4_select_n
connect spare_c3_mux1/A1 u_register_port._00571_
connect spare_c3_mux1/X dropped_value4_n
connect u_register_port._04408_/A1 dropped_value4_n
connect spare_c3_nand1/A dropped_select_c3
connect spare_c3_nand1/B dropped_count6_far
connect spare_c3_nand1/Y dropped_count6_select_n
connect spare_c3_xnor0/A net4623
connect spare_c3_xnor0/B dropped_count6_select_n
connect spare_c3_xnor0/Y dropped_value6_n
connect u_register_port._04499_/A1 dropped_value6_n
connect spare_c3_nand2/A dropped_select_c3
connect spare_c3_nand2/B dropped_count10_far
connect spare_c3_nand2/Y dropped_count10_select_n
connect spare_c3_mux2/S dropped_count10_select_n
connect spare_c3_mux2/A0 dropped_count10_select_n
connect spare_c3_mux2/A1 net4625
connect spare_c3_mux2/X dropped_value10_n
connect u_register_port._04683_/A1 dropped_value10_n
connect spare_c3_nand3/A dropped_select_c3
connect spare_c3_nand3/B spare_c1_q4
connect spare_c3_nand3/Y dropped_count12_select_n
connect spare_c3_mux3/S dropped_count12_select_n
connect spare_c3_mux3/A0 dropped_count12_select_n
connect spare_c3_mux3/A1 net4627
connect spare_c3_mux3/X dropped_value12_n
connect u_register_port._04775_/A1 dropped_value12_n
connect spare_c3_nand4/A dropped_select_c3
connect spare_c3_nand4/B dropped_count14_far
connect spare_c3_nand4/Y dropped_count14_select_n
connect spare_c3_xnor1/A net4628
connect spare_c3_xnor1/B dropped_count14_select_n
connect spare_c3_xnor1/Y dropped_value14_n
connect u_register_port._04867_/A1 dropped_value14_n
