# ============================================================================
# place.tcl
# Port buffers, design repair, legalization, placed timing
# ============================================================================

source flow/lib/platform.tcl
source flow/lib/rc.tcl
source flow/lib/stage.tcl
source flow/lib/report.tcl
source flow/lib/spares.tcl
source flow/stlb_bank/setup.tcl

set_thread_count $threads
open_stage $build_dir/3_1_gpl.odb $corner $flavours $macro_cells
read_sdc_checked $sdc_func
set_flow_rc $signal_layers $clock_layers
set_platform_dont_use
estimate_parasitics -placement
set block [ord::get_db_block]

# ---------------------------------------------------------------- port buffers
# Buffering passes over a net held by case analysis, so scan_en is left
# free until its port buffer and its tree to the scan flops are in.
unset_case_analysis [get_ports $scan_enable]
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_[flavour_tag [lindex $flavours 0]]

# ---------------------------------------------------------------- repair
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports $scan_enable]
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
global_connect

# ---------------------------------------------------------------- legalization
# Legalization passes over soft blockages, so the hold reserves are hard
# while it runs and soft again for the hold buffers of a later stage.
proc set_reserves_soft {soft} {
  set block [ord::get_db_block]
  set boxes {}
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] != $soft} {
      set box [$blockage getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      odb::dbBlockage_destroy $blockage
    }
  }
  foreach box $boxes {
    set blockage [odb::dbBlockage_create $block {*}$box]
    if {$soft} {
      $blockage setSoft
    }
  }
  return [llength $boxes]
}

# ---------------------------------------------------------------- spare cells
# The clusters go in after global placement and repair, are legalized with
# the rest and are then fixed, ahead of the clock tree.
spares::insert $spare_clusters $spare_mix $spare_tag $report_dir/3_place_spares.txt

set_reserves_soft 0
detailed_placement
optimize_mirroring
spares::fix
check_placement -verbose -report_file_name $report_dir/3_place_check_placement.txt
set_reserves_soft 1

# ---------------------------------------------------------------- reports
estimate_parasitics -placement
check_macros
check_supplies {VDD VSS}
check_constraints $report_dir/3_place_check_setup.txt
report_timing_summary $report_dir/3_place_timing.txt
report_cell_summary $report_dir/3_place_cells.txt placement

# SRAM paths rest on the macro's typical view, so their slack is an estimate.
set sram_cells [get_cells -filter "ref_name == [lindex $macro_cells 0]" *]
set sram_file  $report_dir/3_place_timing_sram.txt
report_checks -path_delay max -through [get_pins -of_objects $sram_cells -filter "direction == output"] \
  -format end -group_path_count 5 > $sram_file
report_checks -path_delay max -to [get_pins -of_objects $sram_cells -filter "direction == input"] \
  -format end -group_path_count 5 >> $sram_file
report_checks -path_delay min -to [get_pins -of_objects $sram_cells -filter "direction == input"] \
  -format end -group_path_count 5 >> $sram_file

# ---------------------------------------------------------------- other readings of the SDC
# The shift mode, and the functional mode as it is read again once the
# clock tree is built, must read cleanly and constrain every endpoint too.
read_sdc_checked $sdc_shift

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, which
# leaves every gated register untimed in shift mode. For this check scan_en
# is held at the scan flops alone, so that the gated registers keep a clock.
unset_case_analysis [get_ports $scan_enable]
set scan_enables {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    lappend scan_enables [sta::find_pin [$inst getName]/SE]
  }
}
set_case_analysis 1 $scan_enables
check_constraints $report_dir/3_place_check_setup_shift.txt
unset_case_analysis $scan_enables

set ::clock_tree_built 1
read_sdc_checked $sdc_func
check_constraints $report_dir/3_place_check_setup_tree.txt
unset ::clock_tree_built

save_stage $build_dir/3_place.odb
