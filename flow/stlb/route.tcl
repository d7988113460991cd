# ============================================================================
# route.tcl
# Global route, repair, detailed route, antennas, fill of stlb
# ============================================================================

source flow/lib/platform.tcl
source flow/lib/rc.tcl
source flow/lib/stage.tcl
source flow/lib/report.tcl
source flow/lib/corners.tcl
source flow/lib/route.tcl
source flow/stlb/setup.tcl

set_thread_count $backend_threads
open_stage_corners $build_dir/4_cts.odb $repair_corners $flavours $macro_cells
foreach corner $repair_corners {
  read_liberty -corner $corner [dict get $bank_budget_libs $corner]
}
set ::clock_tree_built 1
read_sdc_checked $sdc_func
set_flow_rc $signal_layers $clock_layers
set_wire_rc -clock -layers $clock_rc_layers
set_platform_dont_use

# ---------------------------------------------------------------- global route
# Signals route on M2 to M7 and clocks on M4 to M7. M8 and M9 carry only
# the power mesh. A run that ends with overflow stops here, and its
# congestion report names the places to fix.
pin_access
global_route -congestion_report_file $report_dir/5_1_grt_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corner_timing $report_dir/5_1_grt_timing_before_repair.txt $repair_corners

# ---------------------------------------------------------------- repair on global routes
# Hold is repaired with scan_en free, so that the shift paths are repaired
# too. The design is then routed again from scratch: an incremental route
# sent some of the L2 fill inputs, crowded at the spine's south edge,
# round the die edge and back, 500 um for a 20 um hop.
# Extracted slews came out up to 5% above their global-route estimates, and
# a hold buffer on a shared input segment cost a walker path 43 ps of setup,
# so slew is repaired with 20% margin and hold repair keeps the setup margin.
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal
unset_case_analysis [get_ports $scan_enable]
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin \
  -max_buffer_percent $hold_buffer_percent
set_case_analysis 0 [get_ports $scan_enable]
global_connect
detailed_placement
global_route -congestion_report_file $report_dir/5_1_grt_congestion_repaired.rpt

estimate_parasitics -global_routing

# Hold that the repair met can slip by a few ps once the design is routed
# again (the L2 fill inputs reached -5.6 ps at FF in the second r11 run), so
# hold is repaired once more on the new routes where it fell below the floor.
set hold_worst [tcl::mathfunc::min {*}[lmap corner $repair_corners {sta::worst_slack -corner $corner -min}]]
if {$hold_worst < $route_hold_floor} {
  puts "hold $hold_worst ps after the second global route, repaired again"
  unset_case_analysis [get_ports $scan_enable]
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin \
    -max_buffer_percent $hold_buffer_percent
  set_case_analysis 0 [get_ports $scan_enable]
  global_connect
  detailed_placement
  global_route -congestion_report_file $report_dir/5_1_grt_congestion_hold.rpt
  estimate_parasitics -global_routing
}
check_placement -verbose -report_file_name $report_dir/5_1_grt_check_placement.txt
report_corner_timing $report_dir/5_1_grt_timing.txt $repair_corners
write_guides $build_dir/5_1_grt.guide

# Detailed routing starts only from timing that is nearly met, because
# repair after it costs another routing pass.
foreach corner $repair_corners {
  set setup [sta::worst_slack -corner $corner -max]
  set hold  [sta::worst_slack -corner $corner -min]
  if {$setup < $route_setup_floor || $hold < $route_hold_floor} {
    save_stage $build_dir/5_1_grt.odb
    error "at global route $corner has setup $setup ps and hold $hold ps, below $route_setup_floor and $route_hold_floor"
  }
}

# ---------------------------------------------------------------- detailed route
route_details $report_dir/5_2_route_drc.rpt $route_iterations $build_dir/5_2_route_maze.log

# ---------------------------------------------------------------- antennas
check_antennas_clean $report_dir/5_2_route_antennas.txt

# Cells are counted before the fillers join them.
report_cell_summary $report_dir/5_route_cells.txt route

# ---------------------------------------------------------------- fill
place_fillers $flavours $report_dir/5_3_fill_check_placement.txt

# ---------------------------------------------------------------- reports
if {![design_is_routed]} {
  error "the top has unrouted nets"
}
check_macros 0
check_supplies {VDD VSS}
check_constraints $report_dir/5_route_check_setup.txt

save_stage $build_dir/5_route.odb
