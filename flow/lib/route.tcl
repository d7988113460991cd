# ============================================================================
# route.tcl
# Routing, fill, netlist and extraction steps of every level
# ============================================================================

# ---------------------------------------------------------------- detailed route
proc count_markers {drc_file} {
  set handle  [open $drc_file]
  set markers [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
  return $markers
}

# Violations that are left after the last pass sit on fixed shapes, which
# later passes cannot move, and each pass costs minutes. The count is
# returned, and the report keeps the markers.
proc route_details {drc_file iterations {maze ""}} {
  set options [list -output_drc $drc_file -drc_report_iter_step 5 -droute_end_iter $iterations -verbose 1]
  if {$maze ne ""} {
    lappend options -output_maze $maze
  }
  detailed_route {*}$options
  set markers [count_markers $drc_file]
  puts "detailed route: $markers violations left, see $drc_file"
  return $markers
}

# ---------------------------------------------------------------- antennas
# The platform's technology LEF has no antenna rules, so the check must
# come out clean, and any finding stops the stage.
proc check_antennas_clean {file} {
  set antenna_nets [check_antennas -report_file $file]
  if {$antenna_nets} {
    error "$antenna_nets nets break antenna rules, see $file"
  }
}

# ---------------------------------------------------------------- fill
# Plain fillers only: decap cells put in after routing can break spacing
# to the wires. Every flavour needs its own, so that a gap gets the
# implant of the cells beside it.
proc place_fillers {flavours check_file} {
  set fillers {}
  foreach flavour $flavours {
    foreach name {FILLER FILLERxp5} {
      lappend fillers ${name}_ASAP7_75t_[flavour_tag $flavour]
    }
  }
  filler_placement $fillers
  global_connect
  check_placement -verbose -report_file_name $check_file
}

# ---------------------------------------------------------------- netlist
# Fillers and taps have no Liberty view and stay out of the netlist.
proc write_logic_netlist {file} {
  set physical_only {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {![$master isBlock] && [get_lib_cells -quiet */[$master getName]] eq ""} {
        lappend physical_only [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_only $file
}

# ---------------------------------------------------------------- extraction
# ASAP7 has one set of extraction rules, so one SPEF serves every corner.
# Extraction drops the router's patches from the open database, so it runs
# only once the database is saved, or in a session of its own.
proc write_extracted_spef {file} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $file
}

proc read_corner_spef {file corners} {
  foreach corner $corners {
    read_spef -corner $corner $file
  }
}

# A session of its own on a saved database, with the level's setup.
proc extract_apart {db spef setup threads log} {
  exec env EXTRACT_DB=$db EXTRACT_SPEF=$spef EXTRACT_SETUP=$setup \
    openroad -no_init -no_splash -threads $threads -exit flow/lib/extract.tcl > $log 2>@1
}
