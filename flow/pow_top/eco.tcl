# ----------------------------------------------------------------------------
# eco.tcl  Hold ECO on the routed top, from the list that sign-off's slack
#          tables gave (scripts/eco_hold_list.py)
# ----------------------------------------------------------------------------

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
foreach library {stage floorplan checks reports} {
  source $flow_dir/lib/$library.tcl
}
source $flow_dir/pow_top/setup.tcl

open_view_stage [stage_file route routed.odb] 1
set_cut_resistances
set reports $::env(RESULTS_DIR)/eco/reports
file mkdir $reports
set_routing_layers -signal $flow::signal_layers -clock $flow::clock_layers

# Buffers for each endpoint, summed over the list's rounds
set wanted [dict create]
set channel [open $::env(ECO_LIST)]
while {[gets $channel line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  set fields [split $line "\t"]
  if {[llength $fields] != 5 || ![string is integer -strict [lindex $fields 2]]} {
    error "unreadable row in $::env(ECO_LIST): $line"
  }
  dict incr wanted [lindex $fields 1] [lindex $fields 2]
}
close $channel

# Each buffer goes between the endpoint and what drove it, beside the
# endpoint's cell. Sign-off's tables name pins as instance/pin.
set count 0
if {[dict size $wanted]} {
  follow_edits
  dict for {endpoint buffers} $wanted {
    set pin [get_pins $endpoint]
    for {set i 0} {$i < $buffers} {incr i} {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin \
        -buffer_name eco_hold -net_name eco_hold
      incr count
    }
  }
  set result [follow_edits -detailed -extract_args [list -ext_model_file $flow::platform/rcx_patterns.rules]]
  puts "eco: $result"
}
puts [format "eco: %d hold buffers ahead of %d endpoints" $count [dict size $wanted]]
check_antennas -report_file $reports/antenna.rpt

# ----------------------------------------------------------------------------
# Checks and results
# ----------------------------------------------------------------------------

# The port budgets were counted before there were wires; as in the finish
# stage they are counted again on the extracted ones for the report
save_routed_stage eco eco $reports
read_top_constraints
report_stage $reports
