# ============================================================================
# stream.tcl
# GDS streaming through KLayout with the platform's technology
# ============================================================================

# ---------------------------------------------------------------- technology file
# KLayout reads LEF paths in a .lyt from the DEF's folder, and a DEF read
# with LEFs that it cannot find loses its vias with a warning only. The
# platform's .lyt, with its layer map, is copied beside the GDS with every
# LEF given by its absolute path.
proc write_stream_technology {file lefs} {
  set handle [open $::platform_dir/KLayout/asap7.lyt]
  set text [read $handle]
  close $handle
  set entries [join [lmap lef $lefs {format "<lef-files>%s</lef-files>" [file normalize $lef]}] ""]
  if {![regsub {<lef-files>.*</lef-files>} $text $entries text]} {
    error "the platform's .lyt holds no lef-files entry"
  }
  set handle [open $file w]
  puts -nonewline $handle $text
  close $handle
}

# ---------------------------------------------------------------- streaming
# The cells' layouts come from the platform's GDS of each flavour. A macro
# without a layout of its own stays an empty cell, which the merge is told
# to accept, and sign-off treats as a black box.
proc stream_gds {def gds top flavours macros log} {
  set technology [file rootname $gds].lyt
  write_stream_technology $technology \
    [concat [platform_tech_lef] [platform_cell_lefs $flavours] [platform_macro_lefs $macros]]
  set layouts [lmap flavour $flavours {
    format %s/gds/asap7sc7p5t_28_%s_220121a.gds $::platform_dir [flavour_tag $flavour]
  }]
  set partial [file rootname $gds].partial.gds
  set ::env(GDS_ALLOW_EMPTY) [join $macros |]
  set status [catch {
    exec klayout -zz \
      -rd design_name=$top \
      -rd in_def=[file normalize $def] \
      -rd in_files=$layouts \
      -rd seal_file= \
      -rd out_file=[file normalize $partial] \
      -rd tech_file=[file normalize $technology] \
      -rd layer_map= \
      -r $::env(FLOW_HOME)/util/def2stream.py >& $log
  } message]
  unset ::env(GDS_ALLOW_EMPTY)
  if {$status} {
    error "GDS streaming failed ($message), see $log"
  }
  set handle [open $log]
  set lines [split [read $handle] \n]
  close $handle
  # The DEF is in the database's units (1 nm) and the GDS in the kit's
  # 0.25 nm, which KLayout notes on every read.
  set expected {"*Matches GDS_ALLOW_EMPTY*" "*DEF UNITS does not match reader DBU*"}
  set faults {}
  foreach line [lsearch -all -inline -regexp $lines {ERROR|[Ww]arning}] {
    set known 0
    foreach pattern $expected {
      if {[string match $pattern $line]} {
        set known 1
      }
    }
    if {!$known} {
      lappend faults $line
    }
  }
  if {[llength $faults]} {
    error "GDS streaming reported [llength $faults] errors or warnings, first: [lindex $faults 0]"
  }
  file rename -force $partial $gds
  puts "streamed [file normalize $gds]"
}
