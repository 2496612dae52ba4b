# Delay model of the project's own timing sessions (flat timing and the partition's endpoint
# slacks), sourced after the design is linked
# The router's timer adds a term for gate inputs that it finds switching together, from arrival
# windows that differ between a partition alone and in place. Sign-off's timer and the kit's tables
# take one input switching at a time, so these sessions do too.
set_joint_inputs 0
