# ----------------------------------------------------------------------------
# pnr_hooks.tcl  Place-and-route options beyond OpenROAD's own
# ----------------------------------------------------------------------------

# laypnr's tree builder trades skew for slack unless -max_skew bounds it
set ::flow::cts_options {-max_skew 25}

# laypnr repairs hold and setup on extracted wires after detailed routing
# and routes its changes again, which OpenROAD's own flow leaves out
proc ::flow::repair_routed {hold_margin rules} {
  repair_routed_timing -hold_margin $hold_margin -extract_args [list -ext_model_file $rules]
}

# laypnr buffers nets into and over hardened blocks, and resets, against
# crosstalk unless told otherwise (RSZ-9972). Sign-off sets no noise limit,
# and at the top this put 22,896 buffers on 20,497 nets into or over the
# slices in the route stage alone. Only its slew, load and wire-length
# repairs stay.
proc ::flow::stage_options {} {
  set_signoff_parts -noise_cures 0
}
