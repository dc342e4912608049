# ----------------------------------------------------------------------------
# setup.tcl  Slice settings shared by every layout stage
# ----------------------------------------------------------------------------

namespace eval flow {

# Views
variable platform     $::env(PLATFORM_DIR)
variable lefs [list \
  $platform/lef/fakeram_256x64.lef \
  $platform/lef/fakeram_256x128.lef]
variable libs [list \
  $platform/lib/NLDM/fakeram_256x64.lib \
  $platform/lib/NLDM/fakeram_256x128.lib]
variable dont_use     {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx* DFFLQ*}

# Corners
# Setup and the stage reports are judged at SS, hold is repaired at SS and
# FF together. The margin covers the 4 to 6 ps that flat timing across the
# top adds inside the slice.
variable corners      {SS FF}
variable hold_margin  10.0

# Routing
variable signal_layers   M2-M6
variable clock_layers    M4-M6

# Clock tree options of the tool in use, from its hooks
variable cts_options     {}

# Pins
variable pin_layers_horizontal M4
variable pin_layers_vertical   M5

# Outline and utilization
# Cell area once scan, the clock tree and repair are in, as routed at
# IN_FLIGHT 48: 6,945 um2 synthesized, then scan flops, tree and repair.
# The placed slice may sit up to 5 points under the target, for the tree,
# hold buffers and timing repair still to come, and 1 point over it.
variable cell_area       8960.0
variable utilization     0.54
variable util_tolerance  {0.05 0.01}

# Scan
variable scan_enable     scan_en
variable free_inputs     {scan_en}
variable scan_in         scan_in
variable scan_out        scan_out
variable scan_chains     8
variable scan_excluded   {*reset_sync*}

# Macros, found by master and instance name
variable lock_table      {fakeram_256x64  *}
variable work_queue      {fakeram_256x128 *work*}
variable reorder_buffer  {fakeram_256x128 *reorder*}
variable macro_halo      2.0
variable grid_halo       1.0
variable macro_orients   {R0 MY}

}

# Inputs west, outputs east, the register bus south, by port name
proc slice_pin_edges {} {
  set south [port_names [get_ports csr_*]]
  set west  [ports_except [port_names [all_inputs]] {clk csr_*}]
  set east  [ports_except [port_names [all_outputs]] {csr_*}]
  return [dict create left $west right $east bottom $south]
}

# The kit's SRAMs carry their supply pins on M4 at 96 nm, an even multiple of
# M4's minimum width, which rule M4.W.3 forbids. The macro grid's M4-to-M5
# vias draw their M4 pad to the pin's size, and the SRAMs are black boxes in
# the GDS, so each such pad stands alone there. Each pad is grown by one
# 24 nm grid step to 120 nm, an odd multiple, as a strap shape of its own
# net: downwards, or upwards at the macro's lower edge, so that it stays
# inside the macro, clear of the wires along its edge.
proc grow_macro_via_pads {} {
  set block [ord::get_db_block]
  set tech  [ord::get_db_tech]
  set m4    [$tech findLayer M4]
  set dbu   [$block getDbUnitsPerMicron]
  set pad_height [expr {round(0.096 * $dbu)}]
  set step       [expr {round(0.024 * $dbu)}]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [$inst getBBox]
    }
  }
  set grown 0
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    foreach swire [$net getSWires] {
      set pads {}
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} {
          continue
        }
        set via [$sbox getBlockVia]
        if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M4"} {
          continue
        }
        lassign [$sbox getViaXY] x y
        foreach box [$via getBoxes] {
          if {[[$box getTechLayer] getName] ne "M4"} {
            continue
          }
          set x1 [expr {$x + [$box xMin]}]
          set y1 [expr {$y + [$box yMin]}]
          set x2 [expr {$x + [$box xMax]}]
          set y2 [expr {$y + [$box yMax]}]
          if {$y2 - $y1 != $pad_height} {
            continue
          }
          foreach macro $macros {
            if {$x1 >= [$macro xMin] && $x2 <= [$macro xMax] && $y1 >= [$macro yMin] && $y2 <= [$macro yMax]} {
              # Down, or up where the macro's edge is one step away
              if {$y1 - $step >= [$macro yMin]} {
                lappend pads [list $x1 [expr {$y1 - $step}] $x2 $y2]
              } elseif {$y2 + $step <= [$macro yMax]} {
                lappend pads [list $x1 $y1 $x2 [expr {$y2 + $step}]]
              } else {
                error "supply via pad at [microns $x1] [microns $y1] um has no room in its macro"
              }
              break
            }
          }
        }
      }
      foreach pad $pads {
        odb::dbSBox_create $swire $m4 {*}$pad "STRIPE"
        incr grown
      }
    }
  }
  puts "macro via pads grown to 120 nm: $grown"
  return $grown
}

# Final stage
proc open_final_stage {} {
  open_stage [stage_file route routed.odb] 1
}

proc finish_level {} {
  if {[grow_macro_via_pads] == 0} {
    error "no SRAM supply via pad found"
  }
}

proc report_level {reports} {
}
