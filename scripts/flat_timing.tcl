# ----------------------------------------------------------------------------
# flat_timing.tcl  Top and slice netlists timed flat in one session
# ----------------------------------------------------------------------------

set corner $::env(FLAT_CORNER)
set mode   $::env(FLAT_MODE)
set check  $::env(FLAT_CHECK)
set out    $::env(FLAT_OUT)
file mkdir $out
set tag ${mode}_${corner}_$check

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# A missing netlist or parasitics file fails the run rather than leaving a
# level without wires.
set inputs [concat $::env(FLAT_LEFS) $::env(FLAT_LIBS) \
  $::env(FLAT_TOP_NETLIST) $::env(FLAT_SLICE_NETLIST) \
  $::env(FLAT_TOP_SPEF) $::env(FLAT_SLICE_SPEF) $::env(FLAT_SDC) $::env(FLAT_REFERENCE)]
set missing {}
foreach path $inputs {
  if {![file readable $path]} {
    lappend missing $path
  }
}
if {[llength $missing]} {
  puts "flat timing $tag: FAIL, missing inputs: [join $missing {, }]"
  exit 1
}

foreach lef $::env(FLAT_LEFS) {
  read_lef $lef
}
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}

# ----------------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------------

read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -hier pow_top

set netlist [open $::env(FLAT_TOP_NETLIST)]
set slices {}
foreach {line name} [regexp -all -inline -line {^\s*pow_slice\s+(\S+)\s*\(} [read $netlist]] {
  lappend slices $name
}
close $netlist
set slices [lsort -dictionary -unique $slices]
if {[llength $slices] != 8} {
  puts "flat timing $tag: FAIL, [llength $slices] slice instances in the top netlist, 8 expected"
  exit 1
}

read_spef $::env(FLAT_TOP_SPEF)
foreach slice $slices {
  read_spef -path $slice $::env(FLAT_SLICE_SPEF)
}
puts "parasitics: top and [llength $slices] slices ([join $slices { }])"

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The port budgets count from the top's own reference registers, found
# with the slices as blocks (port_reference.tcl)
set channel [open $::env(FLAT_REFERENCE)]
set ::port_reference [dict create]
while {[gets $channel line] >= 0} {
  dict set ::port_reference {*}$line
}
close $channel
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set registers_from [all_registers -clock_pins]
set registers_to   [all_registers -data_pins]
if {$check eq "setup"} {
  set delay max
  set name setup
} else {
  set delay min
  set name hold
}
report_checks -path_delay $delay -from $registers_from -to $registers_to -group_path_count 20 \
  -format end > $out/ends_$tag.txt
report_checks -path_delay $delay -from $registers_from -to $registers_to -group_path_count 5 \
  -fields {fanout cap slew} -digits 1 > $out/paths_$tag.txt
report_checks -path_delay $delay -group_path_count 20 -format end > $out/ports_$tag.txt

set paths [find_timing_paths -path_delay $delay -from $registers_from -to $registers_to \
  -group_path_count 1 -sort_by_slack]
if {![llength $paths]} {
  puts "flat timing $tag: FAIL, no register-to-register path found"
  exit 1
}
set worst [get_property [lindex $paths 0] slack]
set ends  [get_full_name [get_property [lindex $paths 0] endpoint]]
puts [format "flat timing %s: register-to-register %s worst %.1f ps at %s" $tag $name $worst $ends]
set all_worst [worst_slack -$delay]
puts [format "flat timing %s: over all paths with ports, %s worst %.1f ps" $tag $name $all_worst]

if {$worst < 0.0} {
  puts "flat timing $tag: FAIL, paths in $out/paths_$tag.txt"
  exit 1
}
if {$all_worst < 0.0} {
  puts "flat timing $tag: FAIL, port paths in $out/ports_$tag.txt"
  exit 1
}
puts "flat timing $tag: PASS"
exit 0
