# ----------------------------------------------------------------------------
# finish.tcl  Top fill, final database, netlist and parasitics
# ----------------------------------------------------------------------------

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
foreach library {stage floorplan checks reports} {
  source $flow_dir/lib/$library.tcl
}
source $flow_dir/pow_top/setup.tcl

open_view_stage [stage_file eco eco.odb] 1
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
check_placement

# ----------------------------------------------------------------------------
# Checks and results
# ----------------------------------------------------------------------------

check_stage $reports $flow::macro_orients
write_db  $final/pow_top.odb
write_def $final/pow_top.def
write_verilog $final/pow_top.v

# Extraction drops the router's patches, so it comes after the database
# and the DEF are written
extract_parasitics -ext_model_file $flow::platform/rcx_patterns.rules
write_spef $final/pow_top.spef
read_spef $final/pow_top.spef

# The stage opened without wires, so the port budgets counted from a
# register that was nearest the mean only then; that reference came 117 ps
# after the capturing clock at SS on the parser inputs. They are counted
# again on the extracted wires, as sign-off counts them.
read_top_constraints

report_stage $reports
foreach corner $flow::view_corners {
  puts "corner $corner"
  report_checks -path_delay max -scenes $corner -format end -group_path_count 1 -digits 1
  report_checks -path_delay min -scenes $corner -format end -group_path_count 1 -digits 1
}
report_clock_skew > $reports/clock_skew.rpt
report_slice_clocks $reports/slice_clocks.rpt
