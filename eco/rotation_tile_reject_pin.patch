# rejected: spare_c0_xor1 (sg13g2_xor2_1) has no pin Y
# Deliberately bad patch for make metal-eco-reject: the kit's XOR drives X,
# not Y.
spare spare_c0_xor1
net eco_second_sum
connect spare_c0_xor1/A u_direction.delayed_bits_q[0]
connect spare_c0_xor1/B _08695_
connect spare_c0_xor1/Y eco_second_sum
connect _15193_/A1 eco_second_sum
