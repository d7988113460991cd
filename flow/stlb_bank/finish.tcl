# ============================================================================
# finish.tcl
# Final database, DEF, netlist, GDS, extracted timing
# ============================================================================

source flow/lib/platform.tcl
source flow/lib/stage.tcl
source flow/lib/report.tcl
source flow/lib/corners.tcl
source flow/lib/stream.tcl
source flow/lib/route.tcl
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

write_logic_netlist $build_dir/6_final.v

# ---------------------------------------------------------------- GDS
stream_gds $build_dir/6_final.def $build_dir/6_final.gds $design $flavours \
  $macro_cells $report_dir/6_final_gds.log

# ---------------------------------------------------------------- extraction
write_extracted_spef $build_dir/6_final.spef
read_corner_spef $build_dir/6_final.spef $report_corners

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
