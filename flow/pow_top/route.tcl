# ----------------------------------------------------------------------------
# route.tcl  Top global and detailed routing with repair
# ----------------------------------------------------------------------------

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
foreach library {stage floorplan checks reports} {
  source $flow_dir/lib/$library.tcl
}
source $flow_dir/pow_top/setup.tcl

open_view_stage [stage_file cts cts.odb] 1
set reports $::env(RESULTS_DIR)/route/reports
file mkdir $reports
set_routing_layers -signal $flow::signal_layers -clock $flow::clock_layers

# ----------------------------------------------------------------------------
# Global routing and repair
# ----------------------------------------------------------------------------

# The stage opens with no wires estimated, so the port budgets are counted
# again from the register nearest the mean arrival on placed wires, as the
# tree stage chose it. That choice stays for the routed repair.
estimate_parasitics -placement
read_top_constraints

# Sign-off times each corner alone, from the register nearest that corner's
# mean, and read the port paths up to 21 ps later than the routed repair did.
# Repair here keeps 10 ps of setup beyond the constraints' 33 ps.
set_clock_uncertainty -setup 43.0 [get_clocks {clk csr_clk}]

# East-west wires have only the channels. Where the global route ends a
# little over their tracks, it is kept and the detailed router, within a
# time limit, is left to close it.
global_route -allow_congestion -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing
repair_design

# The constraints hold scan_en constant, and repair_design leaves the nets of
# a port under case analysis as they are, so its tree broke the slew limit in
# both modes. It is repaired once more with the case analysis lifted. The
# flow times the functional mode, which holds scan_en at 0.
unset_case_analysis [get_ports $flow::scan_enable]
repair_design
set_case_analysis 0 [get_ports $flow::scan_enable]
repair_timing -setup

# Global routes read the clock tree some 70 ps later at SS than placed or
# extracted wires do, and hold repair on them put in some 17,700 buffers
# against skew that routing did not keep, several on the cluster inputs,
# which then missed setup. Hold is repaired on placed wires instead, and
# keeps setup slack in hand for the ports, whose budgets sign-off counts
# from its own mean arrival.
estimate_parasitics -placement
repair_timing -hold -hold_margin $flow::hold_margin -setup_margin 30.0 \
  -max_buffer_percent $flow::hold_buffer_percent
estimate_parasitics -global_routing
global_connect
detailed_placement
global_route -allow_congestion -congestion_report_file $reports/congestion.rpt

# ----------------------------------------------------------------------------
# Detailed routing and antennas
# ----------------------------------------------------------------------------

detailed_route -output_drc $reports/route_drc.rpt -droute_time_limit 600

# The routed wires move the csr_clk tree's delay chain against clk's tree,
# which the register bus crossings feel first. Where the tool can repair on
# extracted wires and route the change itself, its hook does so. Sign-off
# read hold on the paths from the slices' outputs up to 8 ps below this
# repair at FF, so it keeps 5 ps more hold in hand than the stages before.
if {[info commands ::flow::repair_routed] ne ""} {
  ::flow::repair_routed [expr {$flow::hold_margin + 5.0}] $flow::platform/rcx_patterns.rules
}
check_antennas -report_file $reports/antenna.rpt
check_placement

# ----------------------------------------------------------------------------
# Checks and results
# ----------------------------------------------------------------------------

check_stage $reports $flow::macro_orients
save_stage route routed
write_verilog [stage_file route routed.v]

# Extraction drops the router's patches, so it comes after the database
# and the DEF are written
extract_parasitics -for_timing -ext_model_file $flow::platform/rcx_patterns.rules
set_clock_uncertainty -setup 33.0 [get_clocks {clk csr_clk}]
report_stage $reports
report_clock_skew > $reports/clock_skew.rpt
report_slice_clocks $reports/slice_clocks.rpt
