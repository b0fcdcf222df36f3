# rejected: spare_c3_xor0 is occupied
# Deliberately bad patch for make metal-eco-reject: a second change on the
# qualified tile names the XOR that the qualification already took.
spare spare_c3_xor0
net eco_second_sum
connect spare_c3_xor0/A _03063_
connect spare_c3_xor0/B _03056_
connect spare_c3_xor0/X eco_second_sum
connect _13036_/A_N eco_second_sum
