# ----------------------------------------------------------------------------
# clock.tcl  Top clock trees balanced against the slices
# ----------------------------------------------------------------------------

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
foreach library {stage floorplan scan checks reports} {
  source $flow_dir/lib/$library.tcl
}
source $flow_dir/pow_top/setup.tcl

open_view_stage [stage_file place placed.odb] 0
set reports $::env(RESULTS_DIR)/cts/reports
file mkdir $reports
set_routing_layers -signal $flow::signal_layers -clock $flow::clock_layers

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

# The tree is routed on M4 to M7, not at the platform's average wire
set_wire_rc -clock -layer M5

# Each slice pin is a sink that carries the slice's own insertion delay
# (max_clock_tree_path in its view), so the tree reaches the slice pins that
# much ahead of the top's registers. clk and csr_clk get one build.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L} \
  -sink_clustering_size 24 {*}$flow::cts_options
set_propagated_clock [all_clocks]

# The register bus crosses between clk and csr_clk as between synchronous
# clocks, but csr_clk's own tree of 154 registers ends some 600 ps ahead of
# clk's, which waits for the slices' insertion. Buffers at the csr_clk pin
# delay its whole tree until the two mean latencies at SS agree within one
# buffer. The mean arrival counts only once the tree is marked as built.
set ::clock_tree_built 1
set block     [ord::get_db_block]
set csr_pin   [$block findBTerm csr_clk]
set pin_box   [$csr_pin getBBox]
set delay_at  [list [microns [$pin_box xMin]] [expr {[microns [$pin_box yMax]] + 2.0}]]
set csr_delay 0
estimate_parasitics -placement
while {[mean_clock_arrival csr_clk SS] < [mean_clock_arrival clk SS] - 8.0} {
  if {[incr csr_delay] > 60} {
    error "csr_clk still [format %.1f [mean_clock_arrival csr_clk SS]] ps after 60 buffers"
  }
  insert_buffer -net [$csr_pin getNet] -buffer_cell BUFx4_ASAP7_75t_L -location $delay_at \
    -buffer_name csr_clk_delay -net_name csr_clk_delay
  estimate_parasitics -placement
}
foreach corner $flow::view_corners {
  puts [format "clock: %s mean latency clk %.1f ps, csr_clk %.1f ps behind %d buffers" $corner \
    [mean_clock_arrival clk $corner] [mean_clock_arrival csr_clk $corner] $csr_delay]
}

# Scan chains follow the clock leaves, known only now
reorder_chains_by_clock $flow::scan_in $flow::scan_chains

# Port budgets count from the mean clock arrival, known only now
read_top_constraints

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
repair_timing -setup
buffer_bare_ports
repair_timing -hold -hold_margin $flow::hold_margin -max_buffer_percent $flow::hold_buffer_percent
global_connect
detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Checks and results
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_stage $reports
report_clock_skew > $reports/clock_skew.rpt
report_slice_clocks $reports/slice_clocks.rpt
check_stage $reports $flow::macro_orients

save_stage cts cts
write_verilog [stage_file cts cts.v]
