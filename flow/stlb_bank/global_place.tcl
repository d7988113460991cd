# ============================================================================
# global_place.tcl
# Global placement and scan chain stitching
# ============================================================================

source flow/lib/platform.tcl
source flow/lib/rc.tcl
source flow/lib/stage.tcl
source flow/lib/report.tcl
source scripts/scan_stitch.tcl
source flow/stlb_bank/setup.tcl

set_thread_count $threads
open_stage $build_dir/2_floorplan.odb $corner $flavours $macro_cells
read_sdc_checked $sdc_func
set_flow_rc $signal_layers $clock_layers
set_platform_dont_use

# ---------------------------------------------------------------- ties
# One tie cell for each load, placed beside it, in place of the one shared
# tie that synthesis leaves.
set tag [flavour_tag [lindex $flavours 0]]
repair_tie_fanout -separation 0 [get_lib_pins */TIELOx1_ASAP7_75t_$tag/L]
repair_tie_fanout -separation 0 [get_lib_pins */TIEHIx1_ASAP7_75t_$tag/H]
global_connect

# ---------------------------------------------------------------- global placement
# Timing-driven placement reverts to its last good state if it diverges. A
# run that still stops is repeated without timing, and the report says so.
set placement_args [list -density $place_density -routability_driven]
set mode "timing and routability driven"
if {[catch {global_placement -timing_driven {*}$placement_args} message]} {
  puts "timing-driven global placement stopped: $message"
  set mode "routability driven, timing-driven run stopped"
  global_placement {*}$placement_args
}
global_connect
set handle [open $report_dir/3_1_gpl.txt w]
puts $handle "global placement: $mode"
close $handle

# ---------------------------------------------------------------- scan chains
scan::stitch $scan_chains $sync_first_stage $scan_column $report_dir/3_scan_chains.txt

# ---------------------------------------------------------------- checks
estimate_parasitics -placement
check_macros
check_supplies {VDD VSS} 0
check_constraints $report_dir/3_1_gpl_check_setup.txt

save_stage $build_dir/3_1_gpl.odb
