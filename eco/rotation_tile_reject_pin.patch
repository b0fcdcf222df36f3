# rejected: spare_c3_xor1 (sg13g2_xor2_1) has no pin Y
# Deliberately bad patch for make metal-eco-reject: the kit's XOR drives X,
# not Y.
spare spare_c3_xor1
net eco_second_sum
connect spare_c3_xor1/A _03063_
connect spare_c3_xor1/B _03056_
connect spare_c3_xor1/Y eco_second_sum
connect _13036_/A_N eco_second_sum
