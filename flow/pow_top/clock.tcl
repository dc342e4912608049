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

# The slices' own trees scale with the corner unlike the top's: at FF
# their output registers launched up to 43 ps before the dispatch and
# egress queues captured, and some 8,000 hold buffers made up for it at
# about 4,250 endpoints. Paths into the slices kept at least 48 ps of hold
# at FF, and paths out of them 230 ps of setup at SS. Each slice's clock pin
# is therefore delayed by buffers of its own, to within half a buffer
# (7.5 ps) of the aim.
set ::clock_tree_built 1
estimate_parasitics -placement
foreach slice [slice_column] {
  set pin     [get_pins [$slice getName]/clk]
  set box     [[$slice findITerm clk] getBBox]
  set at      [list [microns [$box xCenter]] [microns [$box yCenter]]]
  set start   [pin_clock_arrival $pin FF]
  set buffers 0
  while {[pin_clock_arrival $pin FF] < $start + $flow::slice_clock_delay - 7.5} {
    if {[incr buffers] > 10} {
      error "[$slice getName]/clk still short of its delay after 10 buffers"
    }
    insert_buffer -load_pins $pin -buffer_cell BUFx4_ASAP7_75t_L -location $at \
      -buffer_name slice_clk_delay -net_name slice_clk_delay
    estimate_parasitics -placement
  }
  puts [format "clock: %s/clk %.1f ps later at FF behind %d buffers" [$slice getName] \
    [expr {[pin_clock_arrival $pin FF] - $start}] $buffers]
}

# The register bus crosses between clk and csr_clk as between synchronous
# clocks, but csr_clk's own tree of 154 registers ends some 600 ps ahead of
# clk's, which waits for the slices' insertion. Buffers at the csr_clk pin
# delay its whole tree until the two mean latencies at SS agree within one
# buffer. The mean arrival counts only once the tree is marked as built.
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
repair_setup_by_sizing
buffer_bare_ports
with_delay_cells {
  repair_timing -hold -hold_margin $flow::tree_hold_margin -max_buffer_percent $flow::hold_buffer_percent
}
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
