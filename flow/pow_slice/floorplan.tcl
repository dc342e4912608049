# ----------------------------------------------------------------------------
# floorplan.tcl  Slice outline, macros, pins, scan flops and grid
# ----------------------------------------------------------------------------

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
foreach library {stage floorplan scan} {
  source $flow_dir/lib/$library.tcl
}
source $flow_dir/pow_slice/setup.tcl

open_stage ""

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set site_width  0.054
set row_height  0.27
set margin      1.08

# The outline follows the planned cell area, not the netlist, so that it
# stays fixed while the netlist changes
set cell_area    $flow::cell_area
set macro_area   [total_area [block_insts]]
set netlist_area [total_area [cell_insts]]
set needed_area  [expr {($cell_area + $macro_area) / $flow::utilization}]

# About 2:1, and never under 92 um tall: each 256x128 SRAM stands 84 um,
# and its keep-outs and a few rows above and below take the rest
set core_height [snap_up [expr {max(92.0, sqrt($needed_area / 2))}] $row_height]
set core_width  [snap_up [expr {$needed_area / $core_height}] $site_width]

set die_width  [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $flow::platform/openRoad/make_tracks.tcl

set core_area [expr {$core_width * $core_height}]
puts [format "outline: die %.3f x %.3f um, core %.3f x %.3f um, aspect %.2f" \
  $die_width $die_height $core_width $core_height [expr {$core_width / $core_height}]]
puts [format "outline: planned cells %.0f um2, netlist cells %.0f um2, macros %.0f um2, core %.0f um2" \
  $cell_area $netlist_area $macro_area $core_area]
puts [format "outline: planned utilization %.1f%%, netlist now %.1f%%" \
  [expr {100 * ($cell_area + $macro_area) / $core_area}] \
  [expr {100 * ($netlist_area + $macro_area) / $core_area}]]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Macro corners sit on multiples of 2.16 um in y, where a row boundary meets
# an M4 track, so the SRAM pins land on tracks.
set macro_step  2.16
set core_left   $margin
set core_right  [expr {$margin + $core_width}]
set core_bottom $margin

# Lock table
# The cycle-2 loop runs from its read data through the CAM compare and
# select, so it stands near the west edge with its pins facing the input
# registers and the CAM, which wraps around it.
set lock_table [find_macro $flow::lock_table]
lassign [macro_size $lock_table] width height
set west_logic 30.0
set x [snap_down [expr {$core_left + $west_logic}] $site_width]
set y [snap_down [expr {$core_bottom + ($core_height - $height) / 2}] $macro_step]
fix_macro $lock_table $x $y R0

# Work queue and reorder buffer
# Back to back as one wall near the east edge. The work queue faces east
# into the dispatch registers, the reorder buffer west into the completion
# logic. Descriptors cross the wall on M6.
set east_strip     16.0
set work_queue     [find_macro $flow::work_queue]
set reorder_buffer [find_macro $flow::reorder_buffer]
lassign [macro_size $work_queue] width height
set x [snap_down [expr {$core_right - $east_strip - $width}] $site_width]
set y [snap_down [expr {$core_bottom + ($core_height - $height) / 2}] $macro_step]
fix_macro $work_queue $x $y MY
fix_macro $reorder_buffer [expr {$x - $width}] $y R0

# ----------------------------------------------------------------------------
# Rows, keep-outs and taps
# ----------------------------------------------------------------------------

# Taps every 30 um in alternate rows keep every cell within 15 um of one
tapcell -distance 30 \
  -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $flow::macro_halo -halo_width_y $flow::macro_halo

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

replace_scan_flops $flow::scan_enable $flow::scan_excluded

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Straps for the 0.8% limit at about 40 mW, fed from M7 vias every 20 um on
# the M6 straps. A static drop estimate on the routed slice read 1.17% with
# M5 straps 10.8 um apart, mostly in the rails and via stacks beside the lock
# table, and 0.52% at 5.4 um. The M6 straps are the slice's power pins.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.288 -pitch 5.40  -offset 2.400
add_pdn_stripe -grid core -layer M6 -width 0.416 -spacing 0.384 -pitch 8.10  -offset 1.800
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM supply stripes run east-west on M4 across the whole macro. The core
# straps stop 1 um from it, inside the 2 um keep-out, so the rails beside
# the macro still meet an M5 strap.
define_pdn_grid -name sram -macro -cells {fakeram_.*} -voltage_domains CORE \
  -halo $flow::grid_halo
add_pdn_stripe -grid sram -layer M5 -width 0.120 -spacing 0.192 -pitch 2.16 -offset 1.000
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# The clock starts at the middle of the west edge. Placement moves it
# level with the registers' centre.
place_edge_pins [slice_pin_edges] clk left [expr {$margin + $core_height / 2}]

save_stage floorplan floorplan
