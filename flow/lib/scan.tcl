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
# The chains of hardened blocks (south to north) are shared out in order:
# a chain takes its band's flops west of the blocks, then its share of the
# block chains, then its band's flops east of them. SDFH captures the
# inverse of SI and each block chain shifts unchanged, so a chain with an
# odd count of own flops ends in an inverter and one with an even count in
# a buffer: every chain then shifts scan_in to scan_out unchanged.
proc stitch_scan_chains {scan_in scan_out chains {blocks {}} {block_chains 0}} {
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
