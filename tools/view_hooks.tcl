# ----------------------------------------------------------------------------
# view_hooks.tcl  Timing settings of the hand-off views
# ----------------------------------------------------------------------------

# laypnr times the inputs of a gate that share a net as switching together,
# where sign-off's timer takes them one by one. With it on, the top's view
# read egr1_ready setup at SS 8.5 ps under sign-off, through an OA33x2 whose
# three A inputs share one net.
set_joint_inputs 0
