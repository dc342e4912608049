# ----------------------------------------------------------------------------
# finish.tcl  Fill, final database, netlist and parasitics
# ----------------------------------------------------------------------------

set flow_dir [file dirname [file normalize [info script]]]
foreach library {stage floorplan checks reports} {
  source $flow_dir/lib/$library.tcl
}
source $flow_dir/$::env(DESIGN_NAME)/setup.tcl

open_final_stage
set_cut_resistances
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
finish_level

# ----------------------------------------------------------------------------
# Checks and results
# ----------------------------------------------------------------------------

check_stage $reports $flow::macro_orients
write_db  $final/$::env(DESIGN_NAME).odb
write_def $final/$::env(DESIGN_NAME).def
write_verilog $final/$::env(DESIGN_NAME).v

# Extraction drops the router's patches, so it comes after the database
# and the DEF are written
extract_parasitics -ext_model_file $flow::platform/rcx_patterns.rules
write_spef $final/$::env(DESIGN_NAME).spef
read_spef $final/$::env(DESIGN_NAME).spef

report_level $reports
report_stage $reports
foreach corner {SS FF} {
  puts "corner $corner"
  report_checks -path_delay max -scenes $corner -format end -group_path_count 1 -digits 1
  report_checks -path_delay min -scenes $corner -format end -group_path_count 1 -digits 1
}
report_clock_skew > $reports/clock_skew.rpt
