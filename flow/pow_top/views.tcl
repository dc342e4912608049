# ----------------------------------------------------------------------------
# views.tcl  Top abstract, one corner's timing view and constraints
# ----------------------------------------------------------------------------

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
foreach library {stage floorplan} {
  source $flow_dir/lib/$library.tcl
}
source $flow_dir/pow_top/setup.tcl

# One corner a session, with the slice's view of that corner as the extra
# Liberty, because with several loaded every view takes the slow
# clock-to-output. The constraints are read without port drivers, or the
# clock port's driver would count into every arc.
set corner $::env(VIEW_CORNER)
set ::env(SDC_NO_DRIVERS) 1
set final $::env(RESULTS_DIR)/final
open_stage $final/pow_top.odb 1 $corner
read_spef $::env(VIEW_SPEF)

# Timing settings of the tool in use for the views, from its hooks
if {[info exists ::env(VIEW_HOOKS)] && $::env(VIEW_HOOKS) ne ""} {
  source $::env(VIEW_HOOKS)
}

# scan_en is left free, as in the slice's views, so that one view carries
# the arcs of both modes
unset_case_analysis [get_ports $flow::scan_enable]

set views $::env(RESULTS_DIR)/views
file mkdir $views
write_timing_model -library_name pow_top_$corner -corner $corner $views/pow_top_$corner.lib

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/pow_top_whole.lef
}

# Constraints of each mode
# Read as sign-off reads them, with the port drivers and one corner loaded,
# so that each port budget counts from the register nearest this corner's
# mean clock arrival on the extracted wires.
unset ::env(SDC_NO_DRIVERS)
foreach mode {func shift} {
  set ::env(SIGNOFF_MODE) $mode
  read_constraints $::env(SDC_FILE)
  write_sdc -digits 6 $views/pow_top_${mode}_$corner.sdc
}
