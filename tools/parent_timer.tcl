# ==============================================================================
# parent_timer.tcl
# laypnr timer settings for flow/parent_hold.tcl
# ==============================================================================

# laypnr times inputs of a gate that it takes for one signal as switching
# together (set_joint_inputs 1, its default). Which gates it takes depends on
# the instance name of the hierarchy above them: in a parent of copies the
# same full adder reads -10.7 ps in u_copy7 and +9.7 ps in u_copy0. The model
# is switched off so that the macro alone and every copy are timed alike.
set_joint_inputs 0
