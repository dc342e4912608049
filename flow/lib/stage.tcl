# ----------------------------------------------------------------------------
# stage.tcl  Loading and saving a layout stage
# ----------------------------------------------------------------------------

# Every extra Liberty file is read at each corner
proc read_platform_views {extra_lefs extra_libs corners} {
  set platform $::env(PLATFORM_DIR)
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef $extra_lefs {
    read_lef $lef
  }

  # The SRAMs have a typical view only, which serves every corner
  define_corners {*}$corners
  set libs $platform/lib/NLDM
  foreach corner $corners {
    foreach vt {RVT LVT SLVT} {
      read_liberty -corner $corner $libs/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
      read_liberty -corner $corner $libs/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
      read_liberty -corner $corner $libs/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
      read_liberty -corner $corner $libs/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
      read_liberty -corner $corner $libs/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    }
    foreach lib $extra_libs {
      read_liberty -corner $corner $lib
    }
  }
}

# An empty previous stage means the synthesized netlist. Behind the clock
# tree the port budgets count from the mean clock arrival, which the
# constraints read only once the tree is marked as built.
proc open_stage {previous {tree_built 0} {corners ""}} {
  set_thread_count $::env(NUM_CORES)
  if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
    source $::env(PNR_HOOKS)
  }
  if {$corners eq ""} {
    set corners $::flow::corners
  }
  read_platform_views $::flow::lefs $::flow::libs $corners

  if {$previous eq ""} {
    read_verilog $::env(SYNTH_NETLIST_FILES)
    link_design $::env(DESIGN_NAME)
  } else {
    read_db $previous
  }

  set ::clock_tree_built $tree_built
  read_constraints $::env(SDC_FILE)

  # Both modes are repaired at once: with the scan enable free, the shift
  # paths get hold repair too. Sign-off holds it per mode.
  foreach port $::flow::free_inputs {
    unset_case_analysis [get_ports $port]
  }
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::flow::dont_use

  # Settings of the tool in use that live in the database, from its hooks
  if {[info commands ::flow::stage_options] ne ""} {
    ::flow::stage_options
  }
}

# Object queries that come back empty stop the run, because a constraint
# that matches nothing silently drops its timing
proc read_constraints {sdc} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename $query ::flow::unchecked_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::flow::unchecked_QUERY {*}$args]
      if {[llength $found] == 0 && [lsearch -exact $args -quiet] < 0} {
        error "constraint query QUERY $args matches nothing"
      }
      return $found
    }]
  }
  set failed [catch {read_sdc $sdc} message]
  foreach query $queries {
    rename ::$query ""
    rename ::flow::unchecked_$query ::$query
  }
  if {$failed} {
    error "$sdc: $message"
  }
}

proc name_matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc stage_file {stage suffix} {
  return $::env(RESULTS_DIR)/$stage/$::env(DESIGN_NAME)_$suffix
}

proc save_stage {stage suffix} {
  file mkdir $::env(RESULTS_DIR)/$stage
  write_db  [stage_file $stage $suffix.odb]
  write_def [stage_file $stage $suffix.def]
}

# The technology LEF gives the cuts no resistance, so the extractor takes
# every via as a short, where sign-off sets one. The cuts take the
# platform's values for the wire estimates.
proc set_cut_resistances {} {
  set channel [open $::env(PLATFORM_DIR)/setRC.tcl]
  set text [read $channel]
  close $channel
  set tech [ord::get_db_tech]
  set count 0
  foreach {line layer kilohms} [regexp -all -inline -line {^set_layer_rc -via (V[0-9]+) -resistance (\S+)} $text] {
    [$tech findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
    incr count
  }
  if {$count == 0} {
    error "no cut resistance in $::env(PLATFORM_DIR)/setRC.tcl"
  }
}

# Checks, database, DEF and netlist of a routed stage, then its wires
# extracted for the reports. Extraction drops the router's patches, so it
# comes after the database and the DEF are written.
proc save_routed_stage {stage suffix reports} {
  check_stage $reports $::flow::macro_orients
  save_stage $stage $suffix
  write_verilog [stage_file $stage $suffix.v]
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
}

# Hold repair pads with the kit's delay cells, which the don't-use list bars
# with every other weak cell (*xp*). One delay cell took the place of three
# or four buffers at the top's inputs.
proc with_delay_cells {script} {
  set cells [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
  unset_dont_use $cells
  catch {uplevel 1 $script} message options
  set_dont_use $cells
  return -options $options $message
}
