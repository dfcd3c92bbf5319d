# laypnr's own commands at named points of the timing views

# Inputs of one gate that carry the same signal are timed one by one, as the sign-off timer does. Timed as
# switching together, which is laypnr's default, an AO332 with two inputs on one net came out 18 ps faster,
# and the model of the ring's data inputs asked 19 ps more hold than flat timing of the same layout.
proc hook_model_timing {} {
  set_joint_inputs 0
}
