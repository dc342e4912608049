# ----------------------------------------------------------------------------
# finish.tcl  Slice fill, final database, netlist and parasitics
# ----------------------------------------------------------------------------

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
foreach library {stage floorplan checks reports} {
  source $flow_dir/lib/$library.tcl
}
source $flow_dir/pow_slice/setup.tcl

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


open_stage [stage_file route routed.odb] 1
set final $::env(RESULTS_DIR)/final
set reports $final/reports
file mkdir $reports

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Plain fill of each flavour. Decap cells carry M1 shapes of their own,
# which would meet the router's wires after routing.
set fillers {}
foreach flavour {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
global_connect
check_placement

# ----------------------------------------------------------------------------
# SRAM supply via pads
# ----------------------------------------------------------------------------

if {[grow_macro_via_pads] == 0} {
  error "no SRAM supply via pad found"
}

# ----------------------------------------------------------------------------
# Checks and results
# ----------------------------------------------------------------------------

check_stage $reports $flow::macro_orients
write_db  $final/pow_slice.odb
write_def $final/pow_slice.def
write_verilog $final/pow_slice.v

# Extraction drops the router's patches, so it comes after the database
# and the DEF are written
extract_parasitics -ext_model_file $flow::platform/rcx_patterns.rules
write_spef $final/pow_slice.spef
read_spef $final/pow_slice.spef

report_stage $reports
foreach corner $flow::corners {
  puts "corner $corner"
  report_checks -path_delay max -scenes $corner -format end -group_path_count 1 -digits 1
  report_checks -path_delay min -scenes $corner -format end -group_path_count 1 -digits 1
}
report_clock_skew > $reports/clock_skew.rpt
