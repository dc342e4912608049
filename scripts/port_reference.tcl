# ----------------------------------------------------------------------------
# port_reference.tcl  Port budget reference registers of the top alone
# ----------------------------------------------------------------------------

set corner $::env(FLAT_CORNER)
set mode   $::env(FLAT_MODE)
set result $::env(FLAT_REFERENCE)

set inputs [concat $::env(FLAT_LEFS) $::env(FLAT_SLICE_LEF) $::env(FLAT_LIBS) $::env(FLAT_SLICE_LIB) \
  $::env(FLAT_TOP_NETLIST) $::env(FLAT_TOP_SPEF) $::env(FLAT_SDC)]
foreach path $inputs {
  if {![file readable $path]} {
    puts "port reference ${mode}_$corner: FAIL, missing input $path"
    exit 1
  }
}

# The slices are blocks with their timing view, as sign-off reads the top
foreach lef [concat $::env(FLAT_LEFS) $::env(FLAT_SLICE_LEF)] {
  read_lef $lef
}
foreach lib [concat $::env(FLAT_LIBS) $::env(FLAT_SLICE_LIB)] {
  read_liberty $lib
}
read_verilog $::env(FLAT_TOP_NETLIST)
link_design pow_top
read_spef $::env(FLAT_TOP_SPEF)

set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

set out [open $result w]
foreach clock {clk csr_clk} {
  set words [at_mean_arrival $clock]
  set index [lsearch -exact $words -reference_pin]
  if {$index < 0} {
    puts "port reference ${mode}_$corner: FAIL, no reference register for $clock"
    exit 1
  }
  set pin [get_full_name [lindex $words [expr {$index + 1}]]]
  puts $out "$clock $pin"
  puts "port reference ${mode}_$corner: $clock from $pin"
}
close $out
exit 0
