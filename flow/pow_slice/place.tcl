# ----------------------------------------------------------------------------
# place.tcl  Slice placement, scan stitching and repair
# ----------------------------------------------------------------------------

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
foreach library {stage floorplan scan checks reports} {
  source $flow_dir/lib/$library.tcl
}
source $flow_dir/pow_slice/setup.tcl

open_stage [stage_file floorplan floorplan.odb]
set reports $::env(RESULTS_DIR)/place/reports
file mkdir $reports
set_routing_layers -signal $flow::signal_layers -clock $flow::clock_layers

# ----------------------------------------------------------------------------
# First placement and scan chains
# ----------------------------------------------------------------------------

# Wire length only, to order the chains and find the registers' centre
set density 0.60
global_placement -skip_io -density $density

set chains [stitch_scan_chains $flow::scan_in $flow::scan_out $flow::scan_chains]
foreach chain $chains {
  puts [format "scan chain %d: %d flops" {*}[lrange $chain 0 1]]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# The clock pin stays on the west edge with the other inputs, level with
# the centre of the registers
set sinks [clock_sink_centre]
set clock_y [lindex $sinks 1]
place_edge_pins [slice_pin_edges] clk left $clock_y
puts [format "clock pin near y = %.2f um, sinks' centre %.2f %.2f um" $clock_y {*}$sinks]

# ----------------------------------------------------------------------------
# Timing-driven placement and repair
# ----------------------------------------------------------------------------

global_placement -timing_driven -density $density
estimate_parasitics -placement

# Every port gets a buffer of its own, in LVT to leave the SLVT share alone.
# Inputs whose edge register has a load enable would otherwise meet its mux
# right at the pin.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
repair_design
global_connect
detailed_placement
optimize_mirroring
check_placement

# ----------------------------------------------------------------------------
# Checks and results
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_stage $reports
check_stage $reports $flow::macro_orients

save_stage place placed
write_verilog [stage_file place placed.v]
