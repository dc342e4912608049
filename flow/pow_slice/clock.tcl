# ----------------------------------------------------------------------------
# clock.tcl  Slice clock tree and repair behind it
# ----------------------------------------------------------------------------

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
foreach library {stage floorplan scan checks reports clock} {
  source $flow_dir/lib/$library.tcl
}
source $flow_dir/pow_slice/setup.tcl

open_stage [stage_file place placed.odb]
set reports $::env(RESULTS_DIR)/cts/reports
file mkdir $reports
set_routing_layers -signal $flow::signal_layers -clock $flow::clock_layers

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

# The tree is routed on M5 and M6, not at the platform's average wire
set_wire_rc -clock -layer M5

set sram_clocks [detach_macro_clocks clk]
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L} \
  -sink_clustering_size 24 {*}$flow::cts_options
attach_macro_clocks $sram_clocks clk
set_propagated_clock [all_clocks]

# Port budgets count from the mean clock arrival, known only now
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing -setup
with_delay_cells {repair_timing -hold -hold_margin $flow::hold_margin}
global_connect
detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Checks and results
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_stage $reports
report_clock_skew > $reports/clock_skew.rpt
check_stage $reports $flow::macro_orients

save_stage cts cts
write_verilog [stage_file cts cts.v]
