# ----------------------------------------------------------------------------
# pow_top.sdc  Top timing constraints, functional and shift modes
# ----------------------------------------------------------------------------

set mode func
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
  error "pow_top.sdc: mode $mode is neither func nor shift"
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

if {$mode eq "func"} {
  set period     1111.0
  set csr_period 2222.0
} else {
  set period     10000.0
  set csr_period 10000.0
}
create_clock -name clk -period $period [get_ports clk]

# csr_clk is divided by two outside the block, and every one of its rising
# edges meets a rising edge of clk, so the two are timed as synchronous.
create_clock -name csr_clk -period $csr_period \
  -waveform [list 0.0 [expr {$csr_period / 2.0}]] [get_ports csr_clk]

set_clock_uncertainty -setup 33.0 [get_clocks {clk csr_clk}]
set_clock_uncertainty -hold  8.0  [get_clocks {clk csr_clk}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# scan_en selects the mode: 0 times the functional paths, 1 the shift paths
# through the chains and the clock gates held open.
set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The fakeram models have a typical view only, so their arcs carry 10%. They
# are seen here only in flat timing with the slices' netlists.
foreach ram {fakeram_256x64 fakeram_256x128} {
  set cells [get_lib_cells -quiet */$ram]
  if {[llength $cells]} {
    set_timing_derate -early -cell_delay 0.90 $cells
    set_timing_derate -late  -cell_delay 1.10 $cells
  }
}

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------

# Timing views are written without drivers, because the abstract would
# otherwise count the clock port's driver into every arc.
if {![info exists ::env(SDC_NO_DRIVERS)] || !$::env(SDC_NO_DRIVERS)} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5.0 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
# Flat timing across both levels names the reference registers that it found
# with the slices as blocks, because read flat the mean would take in the
# slices' own registers
if {[info exists ::port_reference]} {
  set core [list -clock clk     -reference_pin [get_pins [dict get $::port_reference clk]]]
  set csr  [list -clock csr_clk -reference_pin [get_pins [dict get $::port_reference csr_clk]]]
} else {
  set core [at_mean_arrival clk]
  set csr  [at_mean_arrival csr_clk]
}

proc port_budget {edge pattern budget} {
  set inputs  [get_ports -quiet -filter "direction == input"  $pattern]
  set outputs [get_ports -quiet -filter "direction == output" $pattern]
  if {[llength $inputs]} {
    set_input_delay  {*}$edge -max $budget $inputs
    set_input_delay  {*}$edge -min 0.0     $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$edge -max $budget $outputs
    set_output_delay {*}$edge -min 0.0     $outputs
  }
}

# Each interface is registered next to its pins. In shift every port gets 40%
# of the shift period.
if {$mode eq "func"} {
  port_budget $core prs*   445.0
  port_budget $core egr*   500.0
  port_budget $core clu*   610.0
  port_budget $core scan_* [expr {0.4 * $period}]
  port_budget $csr  axi*   1110.0
} else {
  port_budget $core prs*   [expr {0.4 * $period}]
  port_budget $core egr*   [expr {0.4 * $period}]
  port_budget $core clu*   [expr {0.4 * $period}]
  port_budget $core scan_* [expr {0.4 * $period}]
  port_budget $csr  axi*   [expr {0.4 * $csr_period}]
}

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# rst_n and csr_rst_n are asynchronous and reach only the first stages of
# their reset synchronizers. The wire to those stages is bounded by one period
# of the synchronizer's clock.
set_max_delay $period -ignore_clock_latency -from [get_ports rst_n]
# Release is resynchronized, so the asynchronous rst_n has no hold check.
set_false_path -hold -from [get_ports rst_n]

# csr_rst_n reaches a synchronizer on csr_clk and one on clk, so its wire is
# bounded by the shorter clk period.
set_max_delay $period -ignore_clock_latency -from [get_ports csr_rst_n]
# Release is resynchronized, so the asynchronous csr_rst_n has no hold check.
set_false_path -hold -from [get_ports csr_rst_n]
