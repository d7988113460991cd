# ============================================================================
# finish.tcl
# Final database, DEF, netlist, GDS, extracted timing
# ============================================================================

source flow/lib/platform.tcl
source flow/lib/stage.tcl
source flow/lib/report.tcl
source flow/lib/corners.tcl
source flow/lib/stream.tcl
source flow/stlb_bank/setup.tcl

set_thread_count 8
set report_corners {SS FF TT}
open_stage_corners $build_dir/5_eco.odb $report_corners $flavours $macro_cells

# ---------------------------------------------------------------- final views
# The database and DEF are written before extraction, which drops the
# router's patches.
global_connect
check_supplies {VDD VSS}
save_stage $build_dir/6_final.odb
write_def $build_dir/6_final.def

# Fillers and taps have no Liberty view and stay out of the netlist.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {![$master isBlock] && [get_lib_cells -quiet */[$master getName]] eq ""} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $build_dir/6_final.v

# ---------------------------------------------------------------- GDS
stream_gds $build_dir/6_final.def $build_dir/6_final.gds $design $flavours \
  $macro_cells $report_dir/6_final_gds.log

# ---------------------------------------------------------------- extraction
# ASAP7 has one set of extraction rules, so one SPEF serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
foreach corner $report_corners {
  read_spef -corner $corner $build_dir/6_final.spef
}

# ---------------------------------------------------------------- timing
set ::clock_tree_built 1
read_sdc_checked $sdc_func
check_constraints $report_dir/6_final_check_setup.txt
report_corner_timing $report_dir/6_final_timing.txt $report_corners
report_clock_insertion $report_dir/6_final_insertion.txt $report_corners $macro_cells

# SRAM paths rest on the macro's typical view, so their slack is an estimate.
set sram_cells [get_cells -filter "ref_name == [lindex $macro_cells 0]" *]
set sram_file  $report_dir/6_final_timing_sram.txt
report_checks -path_delay max -scenes SS -through [get_pins -of_objects $sram_cells -filter "direction == output"] \
  -format end -group_path_count 5 > $sram_file
report_checks -path_delay max -scenes SS -to [get_pins -of_objects $sram_cells -filter "direction == input"] \
  -format end -group_path_count 5 >> $sram_file
report_checks -path_delay min -scenes FF -to [get_pins -of_objects $sram_cells -filter "direction == input"] \
  -format end -group_path_count 5 >> $sram_file

# Sign-off holds the clock pins to 60 ps at TT.
report_clock_slew $report_dir/6_final_clock_slew.txt $report_corners 60

# ---------------------------------------------------------------- picture
save_layout_picture $report_dir/6_final.png
