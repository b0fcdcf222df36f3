# rejected: spare_c0_oai0 is occupied
# Deliberately bad patch for make metal-eco-reject: a second change on the
# qualified tile names the OAI that the qualification already took.
spare spare_c0_oai0
net eco_second_value
connect spare_c0_oai0/A1 _11097_
connect spare_c0_oai0/A2 _08695_
connect spare_c0_oai0/Y eco_second_value
connect _15193_/A1 eco_second_value
