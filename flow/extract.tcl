# ----------------------------------------------------------------------------
# extract.tcl  Hand-off parasitics of a finished layout
# ----------------------------------------------------------------------------

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/lib/stage.tcl

# Layout from the DEF
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach ram {fakeram_256x64 fakeram_256x128} {
  read_lef $platform/lef/$ram.lef
}
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# Extraction
# Sign-off extracts a database read from the DEF in this tool, and the views
# carry its parasitics. The router's extraction of its own database gives
# 9.0% more wire capacitance at the slice and 5.7% more at the top with the
# same rules, corner and cuts.
set_cut_resistances
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $::env(EXTRACT_SPEF)
