# ----------------------------------------------------------------------------
# place.tcl  Top placement, scan stitching and repair
# ----------------------------------------------------------------------------

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
foreach library {stage floorplan scan checks reports} {
  source $flow_dir/lib/$library.tcl
}
source $flow_dir/pow_top/setup.tcl

open_stage [stage_file floorplan floorplan.odb]
set reports $::env(RESULTS_DIR)/place/reports
file mkdir $reports
set_routing_layers -signal $flow::signal_layers -clock $flow::clock_layers

# ----------------------------------------------------------------------------
# Channels
# ----------------------------------------------------------------------------

# East-west wires cross the column only in the channels, on M2, M4 and M6.
# Global placement packed the channel between slices 3 and 4 with the logic
# between the cluster links and the slices, whose pins then took the
# tracks that the crossing wires needed, and routing there overflowed. Soft
# blockages keep global placement out of every channel. They go once the
# logic is placed, because the tree builder heeds them too and would then
# reach the slices' clock pins, which lie in the channels, the long way.
set slices [slice_column]
set channels {}
for {set index 1} {$index < [llength $slices]} {incr index} {
  set below [[lindex $slices [expr {$index - 1}]] getBBox]
  set above [[lindex $slices $index] getBBox]
  set channel [odb::dbBlockage_create [ord::get_db_block] \
    [$below xMin] [$below yMax] [$below xMax] [$above yMin]]
  $channel setSoft
  lappend channels $channel
}

# ----------------------------------------------------------------------------
# First placement and pins
# ----------------------------------------------------------------------------

set density 0.60
global_placement -skip_io -density $density
place_edge_pins [top_pin_edges] clk left [expr {[microns [[[ord::get_db_block] getDieArea] dy]] / 2}]

# ----------------------------------------------------------------------------
# Timing-driven placement and scan chains
# ----------------------------------------------------------------------------

# The timing-driven pass buffers and sizes for the ideal clocks on a rough
# placement, and the tree stage's repair took out 8,133 of its 18,284
# buffers again. The pass keeps weighting nets by slack and changes no cell.
global_placement -timing_driven -density $density -keep_resize_below_overflow 0
foreach channel $channels {
  odb::dbBlockage_destroy $channel
}

# Each top chain takes four slice chains, two top chains to a slice. The
# chains are stitched by the final places, because a chain ordered before
# the timing-driven pass runs its flops far apart. Beside the slices the
# flops stand about 0.27 to a square micron, and strips of 12 rows (3.24 um)
# give the shortest mean link there, about 2.2 um, where links ordered by x
# alone ran up and down the band's 61 um. The clock stage regroups them by
# clock leaf along this order.
set chains [stitch_scan_chains $flow::scan_in $flow::scan_out $flow::scan_chains \
  [slice_column] $flow::slice_chains 3.24]
foreach chain $chains {
  puts [format "scan chain %d: %d own flops and %d slice chains" {*}$chain]
}

# Pins again, so that each scan pin stands by the end of its chain
place_edge_pins [top_pin_edges] clk left [expr {[microns [[[ord::get_db_block] getDieArea] dy]] / 2}]

# ----------------------------------------------------------------------------
# Port buffers and registers at their pins
# ----------------------------------------------------------------------------

# Every signal port gets a buffer of its own, so that no pin meets logic
# directly. Ports under case analysis and clocks are left out, and scan_en
# gets its tree from repair.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R

# Cells from a pin to its register, through the buffers and inverters that
# the timing-driven pass put between them; empty where the pin meets logic
proc port_register_path {bterm} {
  set net   [$bterm getNet]
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  set cells {}
  for {set hop 0} {$hop < 12} {incr hop} {
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      return {}
    }
    set next {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] != $input} {
        lappend next [$iterm getInst]
      }
    }
    if {[llength $next] != 1} {
      return {}
    }
    set cell [lindex $next 0]
    lappend cells $cell
    set master [[$cell getMaster] getName]
    if {[string match SDFH* $master]} {
      return $cells
    }
    if {![regexp {^(BUF|INV)} $master]} {
      return {}
    }
    set net [[$cell findITerm [expr {$input ? "Y" : "A"}]] getNet]
  }
  return {}
}

# The port budgets leave about 400 ps between a pin and its register, but the
# placer weighs the one pin against the logic behind the register and leaves
# it in between. Each register that alone loads an input pin, or that drives
# an output pin, is moved to the pin with the buffers between them.
set block [ord::get_db_block]
set core  [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
  set cells [port_register_path $bterm]
  if {[llength $cells] == 0} {
    continue
  }
  set pin [$bterm getBBox]
  foreach cell $cells {
    set master [$cell getMaster]
    set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
    $cell setLocation $x $y
  }
  incr moved
}
puts "port registers: $moved moved to their pins"

# ----------------------------------------------------------------------------
# Repair and legal places
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
global_connect
detailed_placement
optimize_mirroring
check_placement

# ----------------------------------------------------------------------------
# Checks and results
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_stage $reports
check_stage $reports $flow::macro_orients

save_stage place placed
write_verilog [stage_file place placed.v]
