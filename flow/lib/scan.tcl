# ----------------------------------------------------------------------------
# scan.tcl  Scan flop replacement and chain stitching
# ----------------------------------------------------------------------------

# DFFHQNxN becomes SDFHxN of the same threshold flavour. The masters differ
# in their pins, so each flop is rebuilt under its own name and nets.
proc replace_scan_flops {scan_enable excluded} {
  set block  [ord::get_db_block]
  set db     [ord::get_db]
  set enable [$block findNet $scan_enable]
  set swapped 0
  set kept    0

  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(.+)$} $master -> drive flavour]} {
      continue
    }
    set name [$inst getName]
    if {[name_matches $name $excluded]} {
      incr kept
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$scan_master eq "NULL"} {
      error "no scan twin for $master ($name)"
    }

    set nets {}
    foreach pin {CLK D QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    set placed [$inst isPlaced]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $enable
    if {$placed} {
      $scan_inst setOrient $orient
      $scan_inst setLocation {*}$location
      $scan_inst setPlacementStatus PLACED
    }
    incr swapped
  }
  puts "scan: $swapped flops replaced, $kept excluded"
  return $swapped
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] \
               [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A scan output that synthesis tied low, directly or through port buffers,
# is freed for the chain: the tie and buffers that feed only it are removed
proc free_port_net {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  release_constant_driver $net $name
  return $net
}

proc release_constant_driver {net port} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      set input_net [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      if {$input_net ne "NULL"} {
        if {[llength [$input_net getITerms]] == 1 && [llength [$input_net getBTerms]] == 0} {
          release_constant_driver $input_net $port
          odb::dbNet_destroy $input_net
        } else {
          check_constant $input_net $port
        }
      }
    } elseif {[string match TIE* $master]} {
      odb::dbInst_destroy $inst
    } else {
      error "$port is driven by $master and cannot end a scan chain"
    }
  }
}

# A shared tie net stays for its other loads, but must be a tie
proc check_constant {net port} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set master [[[$iterm getInst] getMaster] getName]
      if {![string match TIE* $master] && ![regexp {^(BUF|INV|HB)} $master]} {
        error "$port is driven through $master and cannot end a scan chain"
      }
    }
  }
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Chains are cut from the flops sorted by height, so each chain covers one
# band of rows, and run west to east inside it from scan_in to scan_out.
# With a strip height, each side of the blocks is walked in strips of that
# height, back and forth, so that the west side ends and the east side
# starts next to the blocks and each flop's neighbour stands close by.
# The chains of hardened blocks (south to north) are shared out in order:
# a chain takes its band's flops west of the blocks, then its share of the
# block chains, then its band's flops east of them. SDFH captures the
# inverse of SI and each block chain shifts unchanged, so a chain with an
# odd count of own flops ends in an inverter and one with an even count in
# a buffer: every chain then shifts scan_in to scan_out unchanged.
proc stitch_scan_chains {scan_in scan_out chains {blocks {}} {block_chains 0} {strip_height 0}} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [scan_flops] {
    lassign [inst_center $inst] x y
    lappend flops [list $inst $x $y]
  }
  set flops [lsort -integer -index 2 $flops]
  set total [llength $flops]
  set inverter [[ord::get_db] findMaster INVx2_ASAP7_75t_R]
  set buffer   [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

  # Block chains in order, and the line that splits west from east
  set block_ends {}
  set split 1e30
  foreach inst $blocks {
    for {set index 0} {$index < $block_chains} {incr index} {
      lappend block_ends [list $inst $index]
    }
    set split [expr {min($split, [lindex [inst_center $inst] 0])}]
  }
  set shared [expr {[llength $block_ends] / $chains}]
  if {$shared * $chains != [llength $block_ends]} {
    error "[llength $block_ends] block chains do not share out over $chains chains"
  }
  set report {}

  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last  [expr {($chain + 1) * $total / $chains - 1}]
    set band  [lsort -integer -index 1 [lrange $flops $first $last]]
    set west  {}
    set east  {}
    foreach entry $band {
      if {[lindex $entry 1] < $split} {
        lappend west $entry
      } else {
        lappend east $entry
      }
    }
    if {$strip_height > 0} {
      set west [serpentine $west $strip_height 1]
      set east [serpentine $east $strip_height 0]
    }

    set previous [[$block findBTerm "$scan_in\[$chain\]"] getNet]
    foreach entry $west {
      set previous [chain_flop [lindex $entry 0] $previous]
    }
    foreach end [lrange $block_ends [expr {$chain * $shared}] [expr {($chain + 1) * $shared - 1}]] {
      lassign $end inst index
      set input [$inst findITerm "$scan_in\[$index\]"]
      release_block_input $input
      $input connect $previous
      set previous [output_net $inst "$scan_out\[$index\]"]
    }
    foreach entry $east {
      set previous [chain_flop [lindex $entry 0] $previous]
    }

    # A cell at the end keeps the port off the functional net of the last flop
    set port_net [free_port_net "$scan_out\[$chain\]"]
    set length [llength $band]
    set master [expr {$length % 2 == 1 ? $inverter : $buffer}]
    set driver [odb::dbInst_create $block $master "scan_out_driver_$chain"]
    [$driver findITerm A] connect $previous
    [$driver findITerm Y] connect $port_net
    set tail [expr {$length > 0 ? [lindex $band end 0] : [lindex $blocks end]}]
    lassign [inst_center $tail] x y
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED
    lappend report [list $chain $length $shared]
  }
  return $report
}

# Flops {inst x y} in strips of the given height (microns) from south to
# north, alternately west to east and back; end_east makes the last strip
# run west to east
proc serpentine {flops strip_height end_east} {
  if {[llength $flops] == 0} {
    return {}
  }
  set step [expr {round($strip_height * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set flops [lsort -integer -index 2 $flops]
  set base [lindex $flops 0 2]
  set strips [dict create]
  foreach entry $flops {
    dict lappend strips [expr {([lindex $entry 2] - $base) / $step}] $entry
  }
  set indices [lsort -integer [dict keys $strips]]
  set count [llength $indices]
  set ordered {}
  for {set position 0} {$position < $count} {incr position} {
    set strip [lsort -integer -index 1 [dict get $strips [lindex $indices $position]]]
    set eastward [expr {$end_east ? ($count - 1 - $position) % 2 == 0 : $position % 2 == 0}]
    if {!$eastward} {
      set strip [lreverse $strip]
    }
    lappend ordered {*}$strip
  }
  return $ordered
}

proc chain_flop {inst previous} {
  [$inst findITerm SI] connect $previous
  return [output_net $inst QN]
}

# A block's scan input that synthesis tied off leaves its tie, and a tie
# left without loads goes
proc release_block_input {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return
  }
  $iterm disconnect
  set loads 0
  set ties {}
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      lappend ties [$other getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach tie $ties {
      if {[string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
      }
    }
    odb::dbNet_destroy $net
  }
}

# After the tree is built, the flops between two fixed points of a chain (a
# scan pin, a block's chain) are grouped by the leaf net of their clock, and
# the leaves ordered from the latest clock arrival to the earliest. A link
# inside a leaf shares the whole clock path, and one between leaves nearly
# always needed hold buffers against the derated part of the tree. The level
# that calls it gives pin_clock_arrival.
proc reorder_chains_by_clock {scan_in chains} {
  set block [ord::get_db_block]
  set before 0
  set after  0
  set stale  {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set net [[$block findBTerm "$scan_in\[$chain\]"] getNet]
    set start $net
    set segment {}
    while 1 {
      lassign [next_chain_element $net] iterm kind passed
      lappend stale {*}$passed
      if {$kind eq "flop"} {
        lappend segment [$iterm getInst]
        set net [output_net [$iterm getInst] QN]
        continue
      }
      lassign [restitch_segment $segment $start $iterm] shared_before shared_after
      incr before $shared_before
      incr after  $shared_after
      if {$kind eq "end"} {
        break
      }
      regexp {\[([0-9]+)\]$} [[$iterm getMTerm] getName] -> index
      set start [output_net [$iterm getInst] "scan_out\[$index\]"]
      set net $start
      set segment {}
    }
  }
  set removed [remove_unloaded_buffers $stale]
  puts "scan: links inside one clock leaf $before before, $after after; $removed buffers removed"
}

# The next chain element on a net, through buffers: a flop's SI, a block's
# scan input or a chain's output driver
proc next_chain_element {net} {
  set found {}
  set passed {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      set pin    [[$iterm getMTerm] getName]
      if {[string match SDFH* [$master getName]] && $pin eq "SI"} {
        lappend found [list $iterm flop]
      } elseif {[$master isBlock] && [string match scan_in* $pin]} {
        lappend found [list $iterm block]
      } elseif {[string match scan_out_driver_* [$inst getName]]} {
        lappend found [list $iterm end]
      } elseif {[string match BUF* [$master getName]]} {
        lappend passed $inst
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  if {[llength $found] != 1} {
    error "scan chain splits or ends at net [$net getName]: [llength $found] next elements"
  }
  return [list {*}[lindex $found 0] $passed]
}

proc restitch_segment {segment start end_iterm} {
  set groups [dict create]
  set shared_before 0
  set previous_clock ""
  foreach inst $segment {
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq $previous_clock} {
      incr shared_before
    }
    set previous_clock $clock
    dict lappend groups $clock $inst
  }
  # Leaves from the latest clock to the earliest at FF, so that no link
  # between two leaves captures later than it launches
  set leaves {}
  foreach clock [dict keys $groups] {
    set first [lindex [dict get $groups $clock] 0]
    lappend leaves [list [pin_clock_arrival [get_pins [$first getName]/CLK] FF] $clock]
  }
  set ordered {}
  foreach leaf [lsort -real -decreasing -index 0 $leaves] {
    lappend ordered {*}[dict get $groups [lindex $leaf 1]]
  }
  set shared_after [expr {[llength $segment] - [dict size $groups]}]
  if {$ordered eq $segment} {
    return [list $shared_before $shared_after]
  }

  set previous $start
  foreach inst $ordered {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [output_net $inst QN]
  }
  $end_iterm disconnect
  $end_iterm connect $previous
  return [list $shared_before $shared_after]
}

# Buffers left without loads, and then their nets, go
proc remove_unloaded_buffers {candidates} {
  set removed 0
  set pending $candidates
  while {[llength $pending] > 0} {
    set next {}
    foreach inst [lsort -unique $pending] {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0)} {
        continue
      }
      set input [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      incr removed
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      if {$input ne "NULL"} {
        foreach iterm [$input getITerms] {
          if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            lappend next [$iterm getInst]
          }
        }
      }
    }
    set pending $next
  }
  return $removed
}
