# ----------------------------------------------------------------------------
# compare_port_views.tcl  Port slacks of the top's views against sign-off
# ----------------------------------------------------------------------------

# One corner a session. The top's Liberty view stands alone in a shell
# netlist, timed with the constraints that sign-off read at that corner
# (effective.sdc), and its port slacks are set beside sign-off's.
#
#   COMPARE_VIEWS      folder of pow_top_<corner>.lib
#   COMPARE_SIGNOFF    sign-off's timing folder of the mode and corner
#   COMPARE_CORNER     SS, TT or FF
#   COMPARE_LIBS       the kit's Liberty of the port drivers at that corner
#   COMPARE_REFERENCE  clock early late, for each clock
#   COMPARE_ARCS       check port, for each arc (input_setup, input_hold,
#                      output_setup, output_hold)
#   COMPARE_FACTS      optional further sign-off slack tables
#   COMPARE_OUT        folder for the shell netlist, paths and table

set corner $::env(COMPARE_CORNER)
set signoff $::env(COMPARE_SIGNOFF)
set out $::env(COMPARE_OUT)
set view_lib $::env(COMPARE_VIEWS)/pow_top_$corner.lib
set facts [list $signoff/sta.tsv]
if {[info exists ::env(COMPARE_FACTS)]} {
  lappend facts {*}$::env(COMPARE_FACTS)
}
set inputs [concat $view_lib $::env(COMPARE_LIBS) $signoff/effective.sdc $facts]
foreach path $inputs {
  if {![file readable $path]} {
    puts "port views $corner: FAIL, missing input $path"
    exit 1
  }
}
file mkdir $out

foreach lib [concat $::env(COMPARE_LIBS) $view_lib] {
  read_liberty $lib
}

# ----------------------------------------------------------------------------
# Shell netlist
# ----------------------------------------------------------------------------

set cell [lindex [get_lib_cells pow_top_$corner/pow_top] 0]
set widths {}
set directions {}
set bits [$cell liberty_port_iterator]
while {[$bits has_next]} {
  set bit [$bits next]
  set direction [sta::liberty_port_direction $bit]
  if {$direction ni {input output}} continue
  set name [$bit name]
  set index {}
  regexp {^(.*)\[(\d+)\]$} $name -> name index
  dict set directions $name $direction
  dict lappend widths $name $index
}
$bits finish

set declarations {}
set connections {}
dict for {name indices} $widths {
  set range ""
  if {[lindex $indices 0] ne ""} {
    set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
  }
  lappend declarations "  [dict get $directions $name] $range$name;"
  lappend connections "    .$name\($name\)"
}
set netlist $out/pow_top_shell.v
set channel [open $netlist w]
puts $channel "module pow_top_shell ([join [dict keys $widths] {, }]);"
puts $channel [join $declarations \n]
puts $channel "  pow_top u_top (\n[join $connections ,\n]\n  );"
puts $channel "endmodule"
close $channel
read_verilog $netlist
link_design pow_top_shell

# ----------------------------------------------------------------------------
# Sign-off's constraints
# ----------------------------------------------------------------------------

set_cmd_units -time ns -capacitance fF

# Each clock of sign-off's gets two virtual twins of the same waveform, whose
# ideal latency is the reference register's early or late clock arrival. As
# in sign-off, a -max budget counts from the late arrival and a -min budget
# from the early one, at inputs and outputs alike. A command on objects that
# the view does not have is left out.
set ::reference_arrivals $::env(COMPARE_REFERENCE)
proc constrain {command} {
  if {[regexp {^(set_(?:in|out)put_delay [^\[]*)-clock \[get_clocks \{(\S+)\}\]([^\[]*)-reference_pin \[get_pins \{[^\}]*\}\](.*)$} \
         $command -> head clock middle tail]} {
    set twin [expr {[string match *-max* $middle] ? "late" : "early"}]
    set command "$head-clock ${clock}_$twin$middle$tail"
  }
  foreach {- kind name} [regexp -all -inline {\[get_(lib_cells|cells|pins|nets) \{([^\}]*)\}\]} $command] {
    if {![llength [get_$kind -quiet $name]]} {
      error "no $name here"
    }
  }
  if {[regexp {^create_clock -name (\S+) -period (\S+)} $command -> clock period]} {
    eval $command
    foreach twin {early late} arrival [dict get $::reference_arrivals $clock] {
      create_clock -name ${clock}_$twin -period $period
      set_clock_latency [expr {$arrival / 1000.0}] [get_clocks ${clock}_$twin]
    }
    return
  }
  if {[regexp {^set_clock_uncertainty (.*) (\S+)$} $command -> options clock]} {
    eval $command
    foreach twin {early late} {
      eval set_clock_uncertainty $options ${clock}_$twin
    }
    return
  }
  eval $command
}

set channel [open $signoff/effective.sdc]
set text [string map [list \\\n { }] [read $channel]]
close $channel
set skipped {}
foreach command [split $text \n] {
  set command [string trim $command]
  if {$command eq "" || [string match #* $command] || [string match current_design* $command]} continue
  if {[catch {constrain $command} message]} {
    lappend skipped "$command ($message)"
  }
}
foreach command $skipped {
  puts "port views $corner: not applied, $command"
}

# ----------------------------------------------------------------------------
# Slacks
# ----------------------------------------------------------------------------

# Sign-off's slack of a port: the worst of its per-endpoint lines (slack)
# and of the per-port lines of a rerun (port_slack), in ps
proc signoff_slack {check port} {
  lassign [split $check _] kind side
  set worst ""
  foreach path $::facts {
    set channel [open $path]
    while {[gets $channel line] >= 0} {
      set fields [split $line \t]
      switch [lindex $fields 0] {
        slack {
          lassign $fields - - role top slack end start
          set role [string map {{output } {}} $role]
          if {$role ne $side} continue
          if {$kind eq "input" ? $start ne $port : !$top || $end ne $port} continue
        }
        port_slack {
          lassign $fields - - role slack start end
          set role [string map {{output } {}} $role]
          if {$role ne $side || ($kind eq "input" ? $start : $end) ne $port} continue
        }
        default continue
      }
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    close $channel
  }
  if {$worst eq ""} {
    return ""
  }
  expr {$worst * 1000.0}
}

set rows {}
set paths $out/paths_$corner.rpt
file delete $paths
foreach {check port} $::env(COMPARE_ARCS) {
  lassign [split $check _] kind side
  set delay [dict get {setup max hold min} $side]
  set through [expr {$kind eq "input" ? "-from" : "-to"}]
  report_checks $through [get_ports $port] -path_delay $delay -format full_clock_expanded \
    -fields {slew cap} -digits 4 >> $paths
  set view [expr {[get_property [get_ports $port] slack_$delay] * 1000.0}]
  set signed [signoff_slack $check $port]
  lappend rows [list $port [string map {_ { }} $check] $corner $view $signed]
}

set table $out/ports_$corner.tsv
set channel [open $table w]
puts [format "%-20s %-14s %-6s %10s %10s %10s" Port Check Corner View Sign-off Difference]
foreach row $rows {
  lassign $row port check corner view signed
  if {$signed eq ""} {
    set signed_text "-"
    set difference "-"
  } else {
    set signed_text [format %.1f $signed]
    set difference [format %+.1f [expr {$view - $signed}]]
  }
  puts [format "%-20s %-14s %-6s %10.1f %10s %10s" $port $check $corner $view $signed_text $difference]
  puts $channel [join [list $port $check $corner [format %.1f $view] $signed_text $difference] \t]
}
close $channel
