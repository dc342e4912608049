# ----------------------------------------------------------------------------
# floorplan.tcl  Outline, macro and pin helpers
# ----------------------------------------------------------------------------

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc block_insts {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  return $macros
}

proc cell_insts {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      lappend cells $inst
    }
  }
  return $cells
}

proc total_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $area
}

# Exactly one instance must answer each macro query
proc find_macro {query} {
  lassign $query master pattern
  set found {}
  foreach inst [block_insts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro query {$query} matches [llength $found] instances"
  }
  return [lindex $found 0]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

proc fix_macro {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macro %-28s %-16s %-2s at %8.3f %8.3f to %8.3f %8.3f" [$inst getName] \
    [[$inst getMaster] getName] $orient [microns [$box xMin]] [microns [$box yMin]] \
    [microns [$box xMax]] [microns [$box yMax]]]
}

proc port_names {ports} {
  set names {}
  foreach port $ports {
    lappend names [get_full_name $port]
  }
  return $names
}

proc ports_except {ports excluded} {
  set kept {}
  foreach port $ports {
    if {![name_matches $port $excluded]} {
      lappend kept $port
    }
  }
  return $kept
}

# Pins by edge. Clock ports sit within 1 um of clock_x on their edge.
proc place_edge_pins {edges clock_ports clock_edge clock_position} {
  clear_io_pin_constraints
  dict for {edge ports} $edges {
    set_io_pin_constraint -pin_names $ports -region $edge:*
  }
  if {[llength $clock_ports] > 0} {
    set_io_pin_constraint -pin_names $clock_ports \
      -region $clock_edge:[expr {$clock_position - 1.0}]-[expr {$clock_position + 1.0}]
  }
  place_pins -hor_layers $::flow::pin_layers_horizontal -ver_layers $::flow::pin_layers_vertical \
    -corner_avoidance 2.0
}
