# ==============================================================================
# eco_timer.tcl
# laypnr timer settings for flow/eco_metal.tcl
# ==============================================================================

# laypnr times inputs of a gate that it takes for one signal as switching
# together (set_joint_inputs 1, its default), which the sign-off's timer does
# not. On the first ECO database the model read the new mask path into
# layer_done_sticky 6.2 ps tighter than the sign-off, all of it in one AO331.
# The repair rounds judge ends on the sign-off's parasitics, so the model is
# switched off to read them as the sign-off does.
set_joint_inputs 0
