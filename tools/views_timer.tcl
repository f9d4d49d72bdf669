# Timer settings for the hand-off views

# Time the inputs of a gate that carry one signal one by one, as OpenSTA does. laypnr times them
# as switching together by default, and its models then read input hold up to 15 ps apart from
# the sign-off timer.
set_joint_inputs 0
