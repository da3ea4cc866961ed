# The router's timer takes inputs of a gate that switch together as one faster
# edge, which reads hold 12 ps worse on COR's linearity adders than sign-off's
# timer, which times each input alone. Flat timing takes sign-off's model.
set_joint_inputs 0
