# ----------------------------------------------------------------------------
# route.tcl  Slice global and detailed routing with repair
# ----------------------------------------------------------------------------

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
foreach library {stage floorplan checks reports} {
  source $flow_dir/lib/$library.tcl
}
source $flow_dir/pow_slice/setup.tcl

open_stage [stage_file cts cts.odb] 1
set_cut_resistances
set reports $::env(RESULTS_DIR)/route/reports
file mkdir $reports
set_routing_layers -signal $flow::signal_layers -clock $flow::clock_layers

# ----------------------------------------------------------------------------
# Global routing and repair
# ----------------------------------------------------------------------------

global_route -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup
with_delay_cells {repair_timing -hold -hold_margin $flow::hold_margin}
global_connect
detailed_placement
global_route -congestion_report_file $reports/congestion.rpt

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

detailed_route -output_drc $reports/route_drc.rpt

# Detailed routing took about 5 ps of the hold margin into the SRAM inputs
# at FF. Where the tool can repair on extracted wires and route the change
# itself, its hook does so.
if {[info commands ::flow::repair_routed] ne ""} {
  with_delay_cells {::flow::repair_routed $flow::hold_margin $flow::platform/rcx_patterns.rules}
}

# ----------------------------------------------------------------------------
# Checks and results
# ----------------------------------------------------------------------------

save_routed_stage route routed $reports
report_stage $reports
