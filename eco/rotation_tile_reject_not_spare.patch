# rejected: _22691_ is not a spare cell
# Deliberately bad patch for make metal-eco-reject: the OAI that writes or
# holds the qualified store bit is named where a spare is required.
spare _22691_
net eco_second_value
connect _22691_/A2 _08695_
connect _22691_/Y eco_second_value
connect _15193_/A1 eco_second_value
