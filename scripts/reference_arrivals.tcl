# ----------------------------------------------------------------------------
# reference_arrivals.tcl  Clock arrivals at sign-off's port reference registers
# ----------------------------------------------------------------------------

set signoff $::env(REFERENCE_SIGNOFF)
set result  $::env(REFERENCE_OUT)
set inputs [concat $::env(REFERENCE_LEFS) $::env(REFERENCE_LIBS) $::env(REFERENCE_NETLIST) \
  $::env(REFERENCE_SPEF) $signoff/effective.sdc $signoff/sta.tsv]
foreach path $inputs {
  if {![file readable $path]} {
    puts "reference arrivals: FAIL, missing input $path"
    exit 1
  }
}

# The top with the slices as blocks, as sign-off reads it
foreach lef $::env(REFERENCE_LEFS) {
  read_lef $lef
}
foreach lib $::env(REFERENCE_LIBS) {
  read_liberty $lib
}
read_verilog $::env(REFERENCE_NETLIST)
link_design pow_top
read_spef $::env(REFERENCE_SPEF)

# Sign-off writes its constraints in ns and fF
set_cmd_units -time ns -capacitance fF
read_sdc $signoff/effective.sdc

# Sign-off's reference registers and their midway arrivals
set references {}
set channel [open $signoff/sta.tsv]
while {[gets $channel line] >= 0} {
  set fields [split $line \t]
  if {[lindex $fields 0] eq "reference"} {
    lassign $fields - clock pin midway
    dict set references $clock [list $pin [expr {$midway * 1000.0}]]
  }
}
close $channel
if {![dict size $references]} {
  puts "reference arrivals: FAIL, $signoff/sta.tsv names no reference register"
  exit 1
}

# Early and late arrivals
# Each pair must meet sign-off's midway arrival, or this session times the
# clock tree otherwise than sign-off.
set_cmd_units -time ps
set status 0
set channel [open $result w]
dict for {clock reference} $references {
  lassign $reference pin midway
  set early [get_property [get_pins $pin] arrival_min_rise]
  set late  [get_property [get_pins $pin] arrival_max_rise]
  set apart [expr {($early + $late) / 2.0 - $midway}]
  set line [format "%s early %.1f late %.1f ps at %s, %+.2f ps from sign-off's midway" \
    $clock $early $late $pin $apart]
  if {abs($apart) > 0.5} {
    puts "reference arrivals: FAIL, $line"
    set status 1
  } else {
    puts "reference arrivals: $line"
  }
  puts $channel [format "%s {%.2f %.2f}" $clock $early $late]
}
close $channel
exit $status
