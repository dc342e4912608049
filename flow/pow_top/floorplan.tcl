# ----------------------------------------------------------------------------
# floorplan.tcl  Top outline, slice column, pins, scan flops and grid
# ----------------------------------------------------------------------------

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
foreach library {stage floorplan scan} {
  source $flow_dir/lib/$library.tcl
}
source $flow_dir/pow_top/setup.tcl

open_stage ""

# ----------------------------------------------------------------------------
# Slices in one column
# ----------------------------------------------------------------------------

set slices [slice_column]
lassign [macro_size [lindex $slices 0]] slice_width slice_height

# Slice corners sit on multiples of 2.16 um in y and 0.432 um in x, where
# rows, sites and the M4 and M5 tracks of both levels coincide, so the
# slice pins stay on the top's tracks. The channel is the widest gap on
# that grid within the 12 um allowed.
set step_x      0.432
set step_y      2.16
set margin      1.08
set site_width  0.054
set row_height  0.27
set west_strip  40.0
set east_strip  45.0
set end_lane    12.0
set channel_max 12.0

set pitch   [snap_down [expr {$slice_height + $channel_max}] $step_y]
set channel [expr {$pitch - $slice_height}]
set slice_x [snap_up [expr {$margin + $west_strip}] $step_x]
set slice_y [snap_up [expr {$margin + $end_lane}] $step_y]
set column_top [expr {$slice_y + ($flow::slice_count - 1) * $pitch + $slice_height}]

set die_width  [expr {$slice_x + $slice_width + $east_strip + $margin}]
set die_width  [expr {$margin + [snap_up [expr {$die_width - 2 * $margin}] $site_width] + $margin}]
set die_height [expr {$margin + [snap_up [expr {$column_top + $end_lane - $margin}] $row_height] + $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $flow::platform/openRoad/make_tracks.tcl

puts [format "outline: die %.3f x %.3f um, slice %.3f x %.3f um, channels %.2f um" \
  $die_width $die_height $slice_width $slice_height $channel]
puts [format "outline: west strip %.2f um, east strip %.2f um, lanes %.2f and %.2f um" \
  [expr {$slice_x - $margin}] [expr {$die_width - $margin - $slice_x - $slice_width}] \
  [expr {$slice_y - $margin}] [expr {$die_height - $margin - $column_top}]]

set row 0
foreach slice $slices {
  fix_macro $slice $slice_x [expr {$slice_y + $row * $pitch}] R0
  incr row
}

# ----------------------------------------------------------------------------
# Rows, keep-outs and taps
# ----------------------------------------------------------------------------

tapcell -distance 30 \
  -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $flow::slice_halo -halo_width_y $flow::slice_halo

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

# VDD bumps stand at (25 + 50i, 25 + 50j) um from the die's lower-left
# corner and VSS bumps half a pitch on. M9 and M8 carry power only, as a
# mesh of 1.8 um straps, because the deck allows none wider than 2 um. M9
# pairs every 5.6 um put two or three straps of a bump's net under its
# 16 um pad. M8 pairs every 10 um keep the M7 runs short, and every fifth
# runs under a row of bumps: the offsets put VSS M8 centres on multiples of
# 10 um and a VDD M9 centre on each VDD bump column. M7 pairs every 10.8 um
# feed the slices' M6 pins at half the 20 um that the slice grid was sized
# for, and the top's own M5 and M6 straps in the strips and channels, which
# repeat the slice's pitches.
set bump_pitch 50.0
set bump_first 25.0
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.288 -pitch 5.40  -offset 2.400
add_pdn_stripe -grid core -layer M6 -width 0.416 -spacing 0.384 -pitch 8.10  -offset 1.800
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.80 -offset 1.000
add_pdn_stripe -grid core -layer M8 -width 1.800 -spacing 3.200 -pitch 10.00 -offset 8.920
add_pdn_stripe -grid core -layer M9 -width 1.800 -spacing 1.000 -pitch 5.60  -offset 4.320
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default via arrays above M6 break the cut spacing of V6 to V8
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Each slice is fed where the M7 straps cross its M6 pins
define_pdn_grid -name slice -macro -cells $flow::slice_master -voltage_domains CORE \
  -halo [list $flow::slice_halo $flow::slice_halo $flow::slice_halo $flow::slice_halo]
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# The clock enters mid-way up the west edge, level with the middle of the
# column, so that its trunk runs equal lengths to the end slices
place_edge_pins [top_pin_edges] clk left [expr {$die_height / 2}]

save_stage floorplan floorplan
