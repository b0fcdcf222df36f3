# rejected: _14703_ is not a spare cell
# Deliberately bad patch for make metal-eco-reject: the XNOR of the original
# x_partial[0] logic is named where a spare is required.
spare _14703_
net eco_second_sum
connect _14703_/A _03063_
connect _14703_/B _03056_
connect _14703_/Y eco_second_sum
connect _13036_/A_N eco_second_sum
