# Sign-off's timer takes every input of a gate alone. Timed as switching together, the inputs
# that carry one signal had put up to 17.5 ps on a path of the same extraction, through AO21,
# XOR2 and AO222 gates.
set_joint_inputs 0
