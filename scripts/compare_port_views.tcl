# ----------------------------------------------------------------------------
# compare_port_views.tcl  Port slacks of the top's views against sign-off
# ----------------------------------------------------------------------------

# One corner a session. The top's Liberty view stands alone in a shell
# netlist, timed with the constraints that sign-off read at that corner
# (effective.sdc), and its port slacks are set beside sign-off's.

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
# Reference arrivals
# ----------------------------------------------------------------------------

# The early and late arrivals at sign-off's reference registers come from
# scripts/reference_arrivals.tcl. Their midway must be the one in sign-off's
# tables.
set ::reference_arrivals $::env(COMPARE_REFERENCE)
set channel [open $signoff/sta.tsv]
set midways {}
while {[gets $channel line] >= 0} {
  set fields [split $line \t]
  if {[lindex $fields 0] eq "reference"} {
    dict set midways [lindex $fields 1] [expr {[lindex $fields 3] * 1000.0}]
  }
}
close $channel
dict for {clock midway} $midways {
  if {![dict exists $::reference_arrivals $clock]} {
    puts "port views $corner: FAIL, COMPARE_REFERENCE has no arrivals of $clock"
    exit 1
  }
  lassign [dict get $::reference_arrivals $clock] early late
  if {abs(($early + $late) / 2.0 - $midway) > 0.5} {
    puts [format "port views %s: FAIL, %s arrivals %.1f and %.1f ps miss sign-off's midway %.1f ps" \
      $corner $clock $early $late $midway]
    exit 1
  }
}

# ----------------------------------------------------------------------------
# Sign-off's constraints
# ----------------------------------------------------------------------------

set_cmd_units -time ns -capacitance fF

# Each clock of sign-off's gets two virtual twins of the same waveform, whose
# ideal latency is the reference register's early or late clock arrival. As
# in sign-off, a -max budget counts from the late arrival and a -min budget
# from the early one, at inputs and outputs alike. A command on objects that
# the view does not have is left out. Each port's budget clock is kept for
# the clock groups.
set ::budget_clocks {}
proc constrain {command} {
  if {[regexp {^(set_(?:in|out)put_delay [^\[]*)-clock \[get_clocks \{(\S+)\}\]([^\[]*)-reference_pin \[get_pins \{[^\}]*\}\](.*)$} \
         $command -> head clock middle tail]} {
    set twin [expr {[string match *-max* $middle] ? "late" : "early"}]
    set command "$head-clock ${clock}_$twin$middle$tail"
    foreach {- port} [regexp -all -inline {\[get_ports \{([^\}]*)\}\]} $tail] {
      dict set ::budget_clocks $port $clock
    }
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
# Sign-off's slacks
# ----------------------------------------------------------------------------

# The worst of each port's per-endpoint lines (slack) and of the per-port
# lines of a further table (port_slack), in ps. An input counts where it
# starts an endpoint's worst path, since the tables keep no other.
set signed {}
foreach path $facts {
  set channel [open $path]
  while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    switch [lindex $fields 0] {
      slack {
        lassign $fields - - role top slack end start
        set port [expr {[string match {output *} $role] ? ($top ? $end : "") : $start}]
      }
      port_slack {
        lassign $fields - - role slack start end
        set port [expr {[string match {output *} $role] ? $end : $start}]
      }
      default continue
    }
    set check [lindex $role end]
    if {$check ni {setup hold} || ![dict exists $::budget_clocks $port]} continue
    set slack [expr {$slack * 1000.0}]
    if {![dict exists $signed $check $port] || $slack < [dict get $signed $check $port]} {
      dict set signed $check $port $slack
    }
  }
  close $channel
}

# ----------------------------------------------------------------------------
# Slacks of the view
# ----------------------------------------------------------------------------

# Ports held by case analysis or left without a path have no slack
set viewed {}
foreach port [dict keys $::budget_clocks] {
  foreach check {setup hold} delay {max min} {
    set slack [get_property [get_ports $port] slack_$delay]
    if {[string is double -strict $slack] && abs($slack) < 1e6} {
      dict set viewed $check $port [expr {$slack * 1000.0}]
    }
  }
}

# ----------------------------------------------------------------------------
# Worst arc of each port group
# ----------------------------------------------------------------------------

# The arc is sign-off's worst of the group, and the view is read at its port.
# A view within 5 ps of sign-off there is taken to carry sign-off's timing.
# The view's own worst of the group is shown beside it, since sign-off's
# tables hide an input whose endpoints have worse paths from elsewhere.
set limit 5.0
set groups [dict create prs {prs*} egr {egr*} clu {clu*} axi {axi_*} scan {scan_in* scan_out*}]
foreach clock [lsort -unique [dict values $::budget_clocks]] {
  dict set groups "$clock domain" {}
}

proc in_group {group patterns port} {
  if {[string match {* domain} $group]} {
    return [expr {[dict get $::budget_clocks $port] eq [lindex $group 0]}]
  }
  foreach pattern $patterns {
    if {[string match $pattern $port]} {
      return 1
    }
  }
  return 0
}

proc worst_of {slacks group patterns} {
  set worst {}
  dict for {port slack} $slacks {
    if {![in_group $group $patterns $port]} continue
    if {![llength $worst] || $slack < [lindex $worst 1]} {
      set worst [list $port $slack]
    }
  }
  return $worst
}

set status 0
set rows {}
set paths $out/paths_$corner.rpt
file delete $paths
dict for {group patterns} $groups {
  foreach check {setup hold} delay {max min} {
    set sign [worst_of [dict get $signed $check] $group $patterns]
    set own [worst_of [dict get $viewed $check] $group $patterns]
    lassign $sign port sign_slack
    if {![llength $sign] || ![dict exists $viewed $check $port]} {
      puts "port views $corner: FAIL, no $check arc of group $group in both sign-off and the view"
      set status 1
      continue
    }
    set view_slack [dict get $viewed $check $port]
    set difference [expr {$view_slack - $sign_slack}]
    set verdict [expr {abs($difference) <= $limit ? "within" : "OFF"}]
    if {$verdict eq "OFF"} {
      set status 1
    }
    set through [expr {[dict get $directions [regsub {\[\d+\]$} $port {}]] eq "input" ? "-from" : "-to"}]
    report_checks $through [get_ports $port] -path_delay $delay -format full_clock_expanded \
      -fields {slew cap} -digits 4 >> $paths
    lappend rows [list $group $check $port $sign_slack $view_slack $difference {*}$own $verdict]
  }
}

set table $out/groups_$corner.tsv
set channel [open $table w]
puts [format "%-15s %-6s %-6s %-18s %9s %9s %7s  %-18s %9s" \
  Group Check Corner Port Sign-off View Diff "View's worst" View]
foreach row $rows {
  lassign $row group check port sign_slack view_slack difference own_port own_slack verdict
  puts [format "%-15s %-6s %-6s %-18s %9.1f %9.1f %+7.1f  %-18s %9.1f  %s" \
    $group $check $corner $port $sign_slack $view_slack $difference $own_port $own_slack $verdict]
  puts $channel [join [list $group $check $corner $port [format %.1f $sign_slack] [format %.1f $view_slack] \
    [format %+.1f $difference] $own_port [format %.1f $own_slack] $verdict] \t]
}
close $channel

# ----------------------------------------------------------------------------
# Every port
# ----------------------------------------------------------------------------

# Each port's own figures, for reading beside the groups. A port whose input
# path is hidden behind another start in sign-off's tables has no figure.
set channel [open $out/ports_$corner.tsv w]
set largest {}
foreach check {setup hold} {
  dict for {port view_slack} [dict get $viewed $check] {
    set sign_text -
    set difference_text -
    if {[dict exists $signed $check $port]} {
      set difference [expr {$view_slack - [dict get $signed $check $port]}]
      set sign_text [format %.1f [dict get $signed $check $port]]
      set difference_text [format %+.1f $difference]
      if {![llength $largest] || abs($difference) > abs([lindex $largest 2])} {
        set largest [list $port $check $difference]
      }
    }
    puts $channel [join [list $port $check $corner [format %.1f $view_slack] $sign_text $difference_text] \t]
  }
}
close $channel
if {[llength $largest]} {
  puts [format "port views %s: largest difference at one port %+.1f ps, %s %s" \
    $corner [lindex $largest 2] [lindex $largest 0] [lindex $largest 1]]
}

# ----------------------------------------------------------------------------
# Negative slack with the interface's budgets
# ----------------------------------------------------------------------------

set negative 0
foreach check {setup hold} {
  dict for {port slack} [dict get $viewed $check] {
    if {$slack < 0.0} {
      puts [format "port views %s: negative %s slack %.1f ps at %s" $corner $check $slack $port]
      incr negative
    }
  }
}
if {$negative} {
  set status 1
}

set compared [llength $rows]
set within [llength [lsearch -all -index end $rows within]]
puts [format "port views %s: %s, %d of %d group arcs within %.1f ps, %d ports with negative slack" \
  $corner [expr {$status ? "FAIL" : "PASS"}] $within $compared $limit $negative]
exit $status
