# ============================================================================
# eco.tcl
# Slew repair on extracted parasitics of the routed bank
# ============================================================================

source flow/lib/platform.tcl
source flow/lib/rc.tcl
source flow/lib/stage.tcl
source flow/lib/report.tcl
source flow/lib/corners.tcl
source flow/lib/route.tcl
source flow/lib/eco.tcl
source flow/stlb_bank/setup.tcl

set_thread_count 8
set eco_corners {SS FF}
open_stage_corners $build_dir/5_route.odb $eco_corners $flavours $macro_cells
set ::clock_tree_built 1
read_sdc_checked $sdc_func
set_flow_rc $signal_layers $clock_layers
set_platform_dont_use

# ---------------------------------------------------------------- extracted parasitics
# Global routes underestimate the wire load of the widest decode nets, whose
# far pins then break the slew limit once the nets are extracted.
extract_apart $build_dir/5_route.odb $build_dir/5_eco_before.spef flow/stlb_bank/setup.tcl 8 \
  $build_dir/logs/5_eco_extract.log
read_corner_spef $build_dir/5_eco_before.spef $eco_corners
report_electrical $report_dir/5_eco_before.txt

# ---------------------------------------------------------------- repair
set snapshot [eco_snapshot]
remove_fillers
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
eco_legalize $snapshot

# Rerouting only the repaired nets stopped the router on a pin without an
# access point (DRT-1231), and its retry left 74 spacing markers between
# clock nets and the rails (first attempts of r14). Every signal net is
# drawn again on its guides instead, as in the route stage.
eco_release_all
global_route -end_incremental -congestion_report_file $report_dir/5_eco_congestion.rpt

# ---------------------------------------------------------------- detailed route
eco_route_details $report_dir/5_eco_drc.rpt 10

# ---------------------------------------------------------------- fill
place_fillers $flavours $report_dir/5_eco_check_placement.txt

# ---------------------------------------------------------------- reports
if {![design_is_routed]} {
  error "the bank has unrouted nets after the ECO"
}
check_macros
check_supplies {VDD VSS}
report_cell_summary $report_dir/5_eco_cells.txt eco
save_stage $build_dir/5_eco.odb

write_extracted_spef $build_dir/5_eco_after.spef
read_corner_spef $build_dir/5_eco_after.spef $eco_corners
report_electrical $report_dir/5_eco_after.txt
report_corner_timing $report_dir/5_eco_timing.txt $eco_corners
