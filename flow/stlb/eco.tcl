# ============================================================================
# eco.tcl
# Slew and hold repair on extracted parasitics of the routed top
# ============================================================================

source flow/lib/platform.tcl
source flow/lib/rc.tcl
source flow/lib/stage.tcl
source flow/lib/report.tcl
source flow/lib/corners.tcl
source flow/lib/route.tcl
source flow/lib/eco.tcl
source flow/stlb/setup.tcl

set_thread_count $backend_threads
file mkdir $report_dir
open_stage_corners $build_dir/5_route.odb $repair_corners $flavours $macro_cells
foreach corner $repair_corners {
  read_liberty -corner $corner [dict get $bank_budget_libs $corner]
}

# ---------------------------------------------------------------- extracted parasitics
# The SDC is read once the parasitics are in, so that its port budgets
# count from the extracted mean clock arrival, as sign-off's do. Its output
# loads are timed only after the SPEF is read again.
extract_apart $build_dir/5_route.odb $build_dir/5_eco_before.spef flow/stlb/setup.tcl $backend_threads \
  $build_dir/logs/5_eco_extract.log
read_corner_spef $build_dir/5_eco_before.spef $repair_corners
set ::clock_tree_built 1
read_sdc_checked $sdc_func
read_corner_spef $build_dir/5_eco_before.spef $repair_corners
set_flow_rc $signal_layers $clock_layers
set_wire_rc -clock -layers $clock_rc_layers
set_platform_dont_use

# ---------------------------------------------------------------- shift mode
proc report_shift_hold {db spef file} {
  exec env TIMING_DB=$db TIMING_SPEF=$spef TIMING_SDC=$::sdc_shift TIMING_CORNER=FF TIMING_REPORT=$file \
    openroad -no_init -no_splash -threads $::backend_threads -exit flow/stlb/corner_timing.tcl \
    > $::build_dir/logs/[file rootname [file tail $file]].log 2>@1
  puts "shift mode at FF: [exec head -4 $file]"
}

# ---------------------------------------------------------------- before
report_electrical $report_dir/5_eco_before.txt
report_corner_timing $report_dir/5_eco_timing_before.txt $repair_corners
report_shift_hold $build_dir/5_route.odb $build_dir/5_eco_before.spef $report_dir/5_eco_shift_before.txt

# ---------------------------------------------------------------- repair
# Setup is repaired on the extracted parasitics, since the route stage's
# repair worked on global-route estimates. Hold is repaired in functional
# mode with scan_en free, which times every shift path with the same hold
# budgets at the ports (-min 0) as the shift SDC. Under the shift SDC
# itself, OpenSTA passes no edge through a clock gate whose SE is held at
# 1, and the gated registers would go untimed. The setup margin keeps hold
# buffers off the ports' setup budgets.
#
# Each round repairs slew, setup and hold on the parasitics extracted after
# the round before. A round's repair sees its own new nets without
# parasitics, so its figures hold only after its route and extraction, where
# its own hold, slew or setup repair can leave a new miss. A further
# round follows while setup at SS is negative, hold at FF lies below the
# floor, a slew or capacitance limit is missed or a marker is left, at most
# eco_extra_rounds times. Its route also works on the markers left.
proc eco_round {round {marker_file ""}} {
  global report_dir eco_slew_margin eco_cap_margin eco_setup_margin eco_hold_margin setup_margin \
    hold_buffer_percent scan_enable route_iterations flavours
  set suffix [expr {$round == 1 ? "" : "_$round"}]
  set snapshot [eco_snapshot]
  remove_fillers
  global_route -start_incremental
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
  repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal
  unset_case_analysis [get_ports $scan_enable]
  repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $setup_margin \
    -max_buffer_percent $hold_buffer_percent
  set_case_analysis 0 [get_ports $scan_enable]
  eco_legalize $snapshot
  eco_release_nets $snapshot
  if {$marker_file ne ""} {
    eco_release_marker_nets $marker_file
  }
  global_route -end_incremental -congestion_report_file $report_dir/5_eco_congestion$suffix.rpt

  set markers [eco_route_details $report_dir/5_eco_drc$suffix.rpt $route_iterations]
  check_antennas_clean $report_dir/5_eco_antennas$suffix.txt
  place_fillers $flavours $report_dir/5_eco_check_placement$suffix.txt
  if {![design_is_routed]} {
    error "the top has unrouted nets after ECO round $round"
  }
  return $markers
}

# Each round's database is saved and extracted in a session of its own,
# since extraction in this one would drop the router's patches from the
# database that the next round routes and the stage saves.
proc eco_extract {round} {
  global build_dir repair_corners backend_threads
  set spef $build_dir/5_eco_after.spef
  save_stage $build_dir/5_eco_round.odb
  extract_apart $build_dir/5_eco_round.odb $spef flow/stlb/setup.tcl $backend_threads \
    $build_dir/logs/5_eco_extract_$round.log
  read_corner_spef $spef $repair_corners
  set setup [sta::worst_slack -corner SS -max]
  set hold  [sta::worst_slack -corner FF -min]
  set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  puts [format "eco round %d: setup at SS %.1f ps, hold at FF %.1f ps, %d slew and capacitance misses after extraction" \
          $round $setup $hold $electrical]
  return [list $setup $hold $electrical]
}

set markers [eco_round 1]
lassign [eco_extract 1] setup hold electrical
set marker_file $report_dir/5_eco_drc.rpt
for {set round 2} {$round <= $eco_extra_rounds + 1} {incr round} {
  if {$setup >= 0 && $hold >= $eco_hold_floor && $electrical == 0 && $markers == 0} break
  puts [format "eco round %d: setup at SS %.1f ps, hold at FF %.1f ps (floor %.1f), %d slew and capacitance misses, %d markers" \
          $round $setup $hold $eco_hold_floor $electrical $markers]
  set markers [eco_round $round [expr {$markers ? $marker_file : ""}]]
  set marker_file $report_dir/5_eco_drc_$round.rpt
  lassign [eco_extract $round] setup hold electrical
}
report_cell_summary $report_dir/5_eco_cells.txt eco

# ---------------------------------------------------------------- after
check_macros 0
check_supplies {VDD VSS}
save_stage $build_dir/5_eco.odb
file delete $build_dir/5_eco_round.odb

report_electrical $report_dir/5_eco_after.txt
report_corner_timing $report_dir/5_eco_timing.txt $repair_corners
report_shift_hold $build_dir/5_eco.odb $build_dir/5_eco_after.spef $report_dir/5_eco_shift_after.txt
