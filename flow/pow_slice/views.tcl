# ----------------------------------------------------------------------------
# views.tcl  Slice abstract, one corner's timing view and constraints
# ----------------------------------------------------------------------------

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
foreach library {stage floorplan} {
  source $flow_dir/lib/$library.tcl
}
source $flow_dir/pow_slice/setup.tcl

# One corner a session, because with several loaded every view takes the
# slow clock-to-output. The constraints are read without port drivers, or
# the clock port's driver would count into every arc.
set corner $::env(VIEW_CORNER)
set ::env(SDC_NO_DRIVERS) 1
set final $::env(RESULTS_DIR)/final
open_stage $final/pow_slice.odb 1 $corner
read_spef $::env(VIEW_SPEF)

# Timing settings of the tool in use for the views, from its hooks
if {[info exists ::env(VIEW_HOOKS)] && $::env(VIEW_HOOKS) ne ""} {
  source $::env(VIEW_HOOKS)
}

set views $::env(RESULTS_DIR)/views
file mkdir $views
write_timing_model -library_name pow_slice_$corner -corner $corner $views/pow_slice_$corner.lib

# Every layer up to M6 is closed over the slice. The top reaches its pins
# from the edges and its M6 supply pins from M7.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/pow_slice_whole.lef
}

# Constraints of each mode
# Read as sign-off reads them, with the port drivers and one corner loaded,
# so that each port budget counts from the register nearest this corner's
# mean clock arrival on the extracted wires.
unset ::env(SDC_NO_DRIVERS)
foreach mode {func shift} {
  set ::env(SIGNOFF_MODE) $mode
  read_constraints $::env(SDC_FILE)
  write_sdc -digits 6 $views/pow_slice_${mode}_$corner.sdc
}
