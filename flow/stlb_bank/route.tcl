# ============================================================================
# route.tcl
# Global route, repair, detailed route, antennas, fill
# ============================================================================

source flow/lib/platform.tcl
source flow/lib/rc.tcl
source flow/lib/stage.tcl
source flow/lib/report.tcl
source flow/lib/corners.tcl
source flow/lib/route.tcl
source flow/stlb_bank/setup.tcl

set_thread_count 8
set repair_corners {SS FF}
open_stage_corners $build_dir/4_cts.odb $repair_corners $flavours $macro_cells
set ::clock_tree_built 1
read_sdc_checked $sdc_func
set_flow_rc $signal_layers $clock_layers
set_platform_dont_use

# ---------------------------------------------------------------- global route
# A run that ends with overflow stops here, and its congestion report
# names the places to fix.
# Signals route on the layers of set_flow_rc, M2 to M6, with M1 for pin
# access only.
pin_access
global_route -congestion_report_file $report_dir/5_1_grt_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corner_timing $report_dir/5_1_grt_timing_before_repair.txt $repair_corners

# ---------------------------------------------------------------- repair on global routes
# Each repair is followed by legalization and an incremental global route
# of the nets that it changed. Hold is repaired with scan_en free, so that
# the shift paths are repaired too. Detailed routes came out up to 4% slower
# in slew than their global routes (333 ps against the 320 ps limit), so
# slew is repaired with a margin of 20%.
repair_design -slew_margin 20 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/5_1_grt_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 10 -repair_tns 100
unset_case_analysis [get_ports $scan_enable]
repair_timing -hold -hold_margin 10 -max_buffer_percent 20
set_case_analysis 0 [get_ports $scan_enable]
global_connect
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/5_1_grt_congestion_timing.rpt

estimate_parasitics -global_routing
check_placement -verbose -report_file_name $report_dir/5_1_grt_check_placement.txt
report_corner_timing $report_dir/5_1_grt_timing.txt $repair_corners
write_guides $build_dir/5_1_grt.guide

# Detailed routing starts only from timing that is nearly met, because
# repair after it costs another routing pass.
set setup_floor -25.0
set hold_floor  -5.0
foreach corner $repair_corners {
  set setup [sta::worst_slack -corner $corner -max]
  set hold  [sta::worst_slack -corner $corner -min]
  if {$setup < $setup_floor || $hold < $hold_floor} {
    save_stage $build_dir/5_1_grt.odb
    error "at global route $corner has setup $setup ps and hold $hold ps, below $setup_floor and $hold_floor"
  }
}

# ---------------------------------------------------------------- detailed route
route_details $report_dir/5_2_route_drc.rpt 10 $build_dir/5_2_route_maze.log

# ---------------------------------------------------------------- antennas
check_antennas_clean $report_dir/5_2_route_antennas.txt

# Cells are counted before the fillers join them.
report_cell_summary $report_dir/5_route_cells.txt route

# ---------------------------------------------------------------- fill
place_fillers $flavours $report_dir/5_3_fill_check_placement.txt

# ---------------------------------------------------------------- reports
if {![design_is_routed]} {
  error "the bank has unrouted nets"
}
check_macros
check_supplies {VDD VSS}
check_constraints $report_dir/5_route_check_setup.txt

save_stage $build_dir/5_route.odb
