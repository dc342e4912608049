# ----------------------------------------------------------------------------
# setup.tcl  Top settings shared by every layout stage
# ----------------------------------------------------------------------------

namespace eval flow {

# Views
variable platform     $::env(PLATFORM_DIR)
variable lefs         [expr {[info exists ::env(ADDITIONAL_LEFS)] ? $::env(ADDITIONAL_LEFS) : {}}]
variable libs         [expr {[info exists ::env(ADDITIONAL_LIBS)] ? $::env(ADDITIONAL_LIBS) : {}}]
variable dont_use     {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx* DFFLQ*}

# Corners
# The slice's placed abstract has a slow view only, so placement stays at
# SS. From the clock tree on, the slice's timing views give each corner a
# model of its own, setup is judged at SS and hold repaired at both.
variable corners      {SS}
variable view_corners {SS FF}
variable slice_views  [expr {[info exists ::env(SLICE_VIEWS)] ? $::env(SLICE_VIEWS) : {}}]
variable hold_margin  5.0

# Hold at the tree stage. Estimated wires read skew that routing does not
# keep: on a routed top, a pair of hold cells on a dispatch input stood 17 ps
# clear of need at FF and 59 ps at SS without them. The tree stage mends
# only misses beyond this margin, and the routed repair, on extracted
# wires, the rest.
variable tree_hold_margin -15.0

# Delay at each slice's clock pin, in ps at FF (clock.tcl)
variable slice_clock_delay 30.0

# Every top flop feeds the next one's scan input through no logic, so hold
# repair needs more buffers than its default share of the cells allows
variable hold_buffer_percent 50

# Clock tree options of the tool in use, from its hooks
variable cts_options  {}

# Routing
variable signal_layers   M2-M7
variable clock_layers    M4-M7

# Pins
variable pin_layers_horizontal M4
variable pin_layers_vertical   M5

# Slices, found by master
variable slice_master    pow_slice
variable slice_count     8
variable slice_halo      1.08
variable macro_orients   {R0}

# Scan
variable scan_enable     scan_en
# scan_en reaches every top flop across the column and cannot meet the
# functional period, so the top keeps the constraints' case analysis
variable free_inputs     {}
variable scan_in         scan_in
variable scan_out        scan_out
variable scan_chains     16
variable slice_chains    8
variable scan_excluded   {*reset_sync*}

}

# Slices, south to north by the index in their names
proc slice_column {} {
  set slices {}
  foreach inst [block_insts] {
    if {[[$inst getMaster] getName] eq $::flow::slice_master} {
      regexp {([0-9]+)[^0-9]*$} [$inst getName] -> index
      lappend slices [list $index $inst]
    }
  }
  if {[llength $slices] != $::flow::slice_count} {
    error "[llength $slices] slices found, $::flow::slice_count expected"
  }
  return [lmap entry [lsort -integer -index 0 $slices] {lindex $entry 1}]
}

# Parser links west, egress and cluster links east, AXI4-Lite south
proc top_pin_edges {} {
  set west  [concat [port_names [get_ports prs*]] \
                    [port_names [get_ports {rst_n scan_en scan_in*}]]]
  set east  [concat [port_names [get_ports egr*]] [port_names [get_ports clu*]] \
                    [port_names [get_ports scan_out*]]]
  set south [concat [port_names [get_ports axi_*]] \
                    [port_names [get_ports {csr_clk csr_rst_n}]]]
  return [dict create left $west right $east bottom $south]
}

# A stage behind placement, with the slice's own view at each corner. The
# views are read after the database, because every extra Liberty file of
# open_stage is read at every corner, so the constraints are read again.
proc open_view_stage {previous tree_built} {
  open_stage $previous $tree_built $::flow::view_corners
  foreach corner $::flow::view_corners {
    read_liberty -corner $corner ${::flow::slice_views}_$corner.lib
  }
  set ::clock_tree_built $tree_built
  read_top_constraints
}

# Behind the tree the budgets name a reference register, and the timer then
# counts an input that reaches no cell (axi_araddr[1:0], clu*_rx_side[3:0])
# as an unconstrained endpoint. Those inputs keep a plain budget on their
# interface's clock, which times nothing, since they have no load.
proc read_top_constraints {} {
  read_constraints $::env(SDC_FILE)
  if {!$::clock_tree_built} {
    return
  }
  set_propagated_clock [all_clocks]
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [llength [$net getITerms]] > 0} {
      continue
    }
    set name [$bterm getName]
    set clock [expr {[string match axi_* $name] ? "csr_clk" : "clk"}]
    set_input_delay -clock $clock 0.0 [get_ports $name]
  }
}

# Setup repair takes out buffers, those at the ports among them, and every
# signal port must meet a buffer. A port left bare gets one again.
proc buffer_bare_ports {} {
  set added 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
      if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set bare 1
      }
    }
    if {!$bare} {
      continue
    }
    set box [$bterm getBBox]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets [$net getName]] \
      -location [list [microns [$box xCenter]] [microns [$box yCenter]]] \
      -buffer_name port_buffer -net_name port_net
    incr added
  }
  puts "port buffers put back: $added"
}

# Clock arrival at each slice's pin against the mean at the top's own
# registers, at every corner. The slice adds its view's insertion delay
# behind the pin.
proc report_slice_clocks {report} {
  set out [open $report w]
  foreach corner $::flow::view_corners {
    puts $out [format "%s mean register latency clk %.1f csr_clk %.1f" $corner \
      [mean_clock_arrival clk $corner] [mean_clock_arrival csr_clk $corner]]
    foreach slice [slice_column] {
      set pin [get_pins [$slice getName]/clk]
      with_output_to_variable text [list report_arrival -scene $corner -digits 1 $pin]
      puts $out "$corner [string trim $text]"
    }
  }
  close $out
  puts [exec cat $report]
}

# Final stage
proc open_final_stage {} {
  open_view_stage [stage_file eco eco.odb] 1
}

proc finish_level {} {
}

# The stage opened without wires, so the port budgets counted from a
# register that was nearest the mean only then; that reference came 117 ps
# after the capturing clock at SS on the parser inputs. They are counted
# again on the extracted wires, as sign-off counts them.
proc report_level {reports} {
  read_top_constraints
  report_slice_clocks $reports/slice_clocks.rpt
}

# Latest rising arrival of a clock at a pin, in ps at one corner
proc pin_clock_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 1 $pin]
  if {![regexp {\^\) r [-0-9.]+:([-0-9.]+)} $text -> arrival]} {
    error "no rising clock arrival at [get_full_name $pin]: $text"
  }
  return $arrival
}

# Setup repair by sizing first. At the tree stage sizing alone met every
# endpoint of the top, and the buffering rows that followed it put in 8,946
# buffers and took out 4,966 on nets that met, for no slack. Buffers go in
# only where sizing leaves a miss.
proc repair_setup_by_sizing {} {
  repair_timing -setup -skip_buffering -skip_buffer_removal
  set slack [worst_slack -max]
  puts [format "setup: %.1f ps after sizing" $slack]
  if {$slack < 0.0} {
    repair_timing -setup
  }
}
