# ----------------------------------------------------------------------------
# route.tcl  Top global and detailed routing with repair
# ----------------------------------------------------------------------------

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
foreach library {stage floorplan checks reports} {
  source $flow_dir/lib/$library.tcl
}
source $flow_dir/pow_top/setup.tcl

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

# Sign-off holds every register on a port path, the scan chains' ends
# included, within 5% of the period of their mean clock arrival at each
# corner. The tree balances its gated branches only coarsely: on extracted
# wires a chain head behind an entry's clock gate came 72 ps after the mean
# at SS, while the tree stage's placed wires had every port register within
# 30 ps of it. The clocks' own ports carry no data, and scan_en is held in
# every mode.
set ::flow::port_skew_ignored {clk csr_clk scan_en}

proc port_registers {clock_name} {
  set starts {}
  foreach port [all_inputs] {
    if {[lsearch -exact $::flow::port_skew_ignored [get_name $port]] < 0} {
      lappend starts $port
    }
  }
  set registers {}
  foreach pin [concat [get_fanout -from $starts -endpoints_only] \
                      [get_fanin -to [all_outputs] -startpoints_only]] {
    if {[catch {get_property $pin instance} inst]} {
      continue
    }
    set clock_pin [get_pins -quiet [get_name $inst]/CLK]
    if {$clock_pin eq "" || ![get_property $clock_pin is_register_clock]} {
      continue
    }
    if {[lsearch -exact [get_name [get_property $clock_pin clocks]] $clock_name] < 0} {
      continue
    }
    dict set registers [get_full_name $clock_pin] $clock_pin
  }
  if {[dict size $registers] == 0} {
    error "no port register found on $clock_name"
  }
  return [dict values $registers]
}

proc pin_arrival {name} {
  return [get_property [get_pins $name] arrival_max_rise]
}

# Offsets from the mean, in ps at SS, as a report
proc report_port_registers {clock_name margin report} {
  set names [lmap pin [port_registers $clock_name] {get_full_name $pin}]
  set sum 0.0
  foreach name $names {
    set sum [expr {$sum + [pin_arrival $name]}]
  }
  set mean [expr {$sum / [llength $names]}]
  set rows {}
  foreach name $names {
    lappend rows [list [expr {[pin_arrival $name] - $mean}] $name]
  }
  set rows [lsort -real -index 0 $rows]
  set out [open $report w]
  puts $out [format "%s: %d port registers, mean clock arrival %.1f ps at SS, from %+.1f to %+.1f ps" \
    $clock_name [llength $names] $mean [lindex $rows 0 0] [lindex $rows end 0]]
  set beyond 0
  foreach row $rows {
    if {abs([lindex $row 0]) > $margin} {
      incr beyond
      puts $out [format "%+7.1f %s" {*}$row]
    }
  }
  puts $out "$beyond beyond $margin ps"
  close $out
  puts [exec head -n 1 $report]
  return [list $mean $rows]
}

# Each register more than the late margin late moves to the net ahead of its
# leaf buffer, one level up its own tree and never past a clock gate, where
# that input is nearer the mean; those more than the margin early get a
# delay buffer. The changed clock nets are then routed and extracted again.
#
# A moved register hangs on a branch net whose buffer drives the next level's
# buffers, often from afar. In signoff_all_3 a scan chain head moved at
# +30.6 ps came to a clock-pin slew of 60.5 ps at TT, over the 60 ps limit,
# while sign-off read every port register within 31.4 ps of the mean against
# its band of 5% of the period (55.6 ps). A register therefore moves only
# when it lies beyond the late margin, which stays 10 ps inside that band for
# the extraction's difference (the earliest register read 8.5 ps further out
# at sign-off than here).
proc balance_port_registers {clock_name margin late_margin report rules} {
  extract_parasitics -for_timing -ext_model_file $rules
  lassign [report_port_registers $clock_name $margin $report.before] mean rows
  set block [ord::get_db_block]
  set moves {}
  foreach row $rows {
    lassign $row offset name
    if {$offset <= $late_margin} {
      continue
    }
    set iterm [$block findITerm $name]
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set input [[$driver getInst] findITerm A]
    set parent [$input getNet]
    if {$parent eq "NULL"} {
      continue
    }
    set ahead [expr {[pin_arrival [[$driver getInst] getName]/A] - $mean}]
    if {abs($ahead) < abs($offset)} {
      lappend moves [list $iterm $parent $name $offset $ahead]
    }
  }
  # Early port registers of one leaf net go behind one delay buffer. Sign-off
  # read the earliest 59.8 ps ahead of the mean at SS when the flow's own
  # extraction read 51.3 ps.
  set early [dict create]
  foreach row $rows {
    lassign $row offset name
    if {$offset < -$margin} {
      dict lappend early [[[$block findITerm $name] getNet] getName] $name
    }
  }
  if {[llength $moves] == 0 && [dict size $early] == 0} {
    file copy -force $report.before $report
    return
  }
  follow_edits
  dict for {net names} $early {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins $names] \
      -buffer_name clk_port_delay -net_name clk_port_delay
    puts [format "clock: %d early port registers on %s behind a delay buffer" [llength $names] $net]
  }
  foreach move $moves {
    lassign $move iterm parent name offset ahead
    $iterm disconnect
    $iterm connect $parent
    puts [format "clock: %s from %+.1f ps onto %s (%+.1f ps at its buffer's input)" \
      $name $offset [$parent getName] $ahead]
  }
  follow_edits -detailed -extract_args [list -ext_model_file $rules]
  report_port_registers $clock_name $margin $report
}

open_view_stage [stage_file cts cts.odb] 1
set_cut_resistances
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
# Repair here keeps 10 ps of setup beyond the constraints' own uncertainty,
# which is read from their text, since the timer has no query for it.
set channel [open $::env(SDC_FILE)]
set sdc_text [read $channel]
close $channel
if {![regexp {set_clock_uncertainty\s+-setup\s+([0-9.]+)} $sdc_text -> setup_uncertainty]} {
  error "no setup uncertainty in $::env(SDC_FILE)"
}
set_clock_uncertainty -setup [expr {$setup_uncertainty + 10.0}] [get_clocks {clk csr_clk}]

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
repair_setup_by_sizing
buffer_bare_ports

# Global routes read the clock tree some 70 ps later at SS than placed or
# extracted wires do, and hold repair on them put in some 17,700 buffers
# against skew that routing did not keep, several on the cluster inputs,
# which then missed setup. Hold is repaired on placed wires instead, and
# keeps setup slack in hand for the ports, whose budgets sign-off counts
# from its own mean arrival.
estimate_parasitics -placement
with_delay_cells {
  repair_timing -hold -hold_margin $flow::hold_margin -setup_margin 30.0 \
    -max_buffer_percent $flow::hold_buffer_percent
}
estimate_parasitics -global_routing
global_connect
detailed_placement
global_route -allow_congestion -congestion_report_file $reports/congestion.rpt

# ----------------------------------------------------------------------------
# Detailed routing and antennas
# ----------------------------------------------------------------------------

detailed_route -output_drc $reports/route_drc.rpt -droute_time_limit 600
balance_port_registers clk 30.0 45.0 $reports/port_registers_clk.rpt $flow::platform/rcx_patterns.rules

# The routed wires move the csr_clk tree's delay chain against clk's tree,
# which the register bus crossings feel first. Where the tool can repair on
# extracted wires and route the change itself, its hook does so. Sign-off
# read hold on the paths from the slices' outputs up to 8 ps below this
# repair at FF, so it keeps 5 ps more hold in hand than the stages before.
if {[info commands ::flow::repair_routed] ne ""} {
  with_delay_cells {::flow::repair_routed [expr {$flow::hold_margin + 5.0}] $flow::platform/rcx_patterns.rules}
}
check_antennas -report_file $reports/antenna.rpt

# ----------------------------------------------------------------------------
# Checks and results
# ----------------------------------------------------------------------------

save_routed_stage route routed $reports
set_clock_uncertainty -setup $setup_uncertainty [get_clocks {clk csr_clk}]
report_stage $reports
report_clock_skew > $reports/clock_skew.rpt
report_slice_clocks $reports/slice_clocks.rpt
report_port_registers clk 30.0 $reports/port_registers_clk_routed.rpt
