# ----------------------------------------------------------------------------
# abstract.tcl  Slice LEF and timing view for the top
# ----------------------------------------------------------------------------

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
foreach library {stage floorplan} {
  source $flow_dir/lib/$library.tcl
}
source $flow_dir/pow_slice/setup.tcl

# The constraints are read without port drivers, because the view would
# otherwise count the clock port's driver into every arc
set ::env(SDC_NO_DRIVERS) 1
open_stage [stage_file place placed.odb] 0 SS
estimate_parasitics -placement

# Every layer up to M6 is closed over the slice. The top reaches its pins
# from the edges and its M6 supply pins from M7.
set abstract $::env(RESULTS_DIR)/abstract
file mkdir $abstract
write_abstract_lef -bloat_occupied_layers $abstract/pow_slice_whole.lef
write_timing_model -library_name pow_slice_ss $abstract/pow_slice_ss.lib
