# ============================================================================
# eco.tcl
# Slew repair on extracted parasitics of the routed bank
# ============================================================================

source flow/lib/platform.tcl
source flow/lib/rc.tcl
source flow/lib/stage.tcl
source flow/lib/report.tcl
source flow/lib/corners.tcl
source flow/stlb_bank/setup.tcl

set_thread_count 8
set eco_corners {SS FF}
open_stage_corners $build_dir/5_route.odb $eco_corners $flavours $macro_cells
set ::clock_tree_built 1
read_sdc_checked $sdc_func
set_flow_rc $signal_layers $clock_layers
set_platform_dont_use
set block [ord::get_db_block]

# ---------------------------------------------------------------- extracted parasitics
# Global routes underestimate the wire load of the widest decode nets, whose
# far pins then break the slew limit once the nets are extracted.
exec env EXTRACT_DB=$build_dir/5_route.odb EXTRACT_SPEF=$build_dir/5_eco_before.spef \
  openroad -no_init -no_splash -exit flow/stlb_bank/extract.tcl > $build_dir/logs/5_eco_extract.log 2>@1
foreach corner $eco_corners {
  read_spef -corner $corner $build_dir/5_eco_before.spef
}
report_check_types -max_slew -max_capacitance -violators > $report_dir/5_eco_before.txt
puts [exec cat $report_dir/5_eco_before.txt]

# ---------------------------------------------------------------- repair
# Unchanged cells are locked while the new buffers are legalized, so that
# only those buffers and resized cells move.
set locations {}
foreach inst [$block getInsts] {
  dict set locations [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
remove_fillers
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10

set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $locations [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Every net of a new, moved or resized cell loses its wires, so that the
# router draws it afresh.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $locations $name] &&
      [dict get $locations $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $report_dir/5_eco_congestion.rpt

# ---------------------------------------------------------------- detailed route
detailed_route \
  -output_drc           $report_dir/5_eco_drc.rpt \
  -drc_report_iter_step 5 \
  -droute_end_iter      10 \
  -verbose              1

set handle  [open $report_dir/5_eco_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
puts "eco detailed route: $markers violations left"

# ---------------------------------------------------------------- fill
set fillers {}
foreach flavour $flavours {
  foreach name {FILLER FILLERxp5} {
    lappend fillers ${name}_ASAP7_75t_[flavour_tag $flavour]
  }
}
filler_placement $fillers
global_connect
check_placement -verbose -report_file_name $report_dir/5_eco_check_placement.txt

# ---------------------------------------------------------------- reports
if {![design_is_routed]} {
  error "the bank has unrouted nets after the ECO"
}
check_macros
check_supplies {VDD VSS}
report_cell_summary $report_dir/5_eco_cells.txt eco
save_stage $build_dir/5_eco.odb

# The database is saved, so extraction may run in this session now.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_eco_after.spef
foreach corner $eco_corners {
  read_spef -corner $corner $build_dir/5_eco_after.spef
}
report_check_types -max_slew -max_capacitance -violators > $report_dir/5_eco_after.txt
puts [exec cat $report_dir/5_eco_after.txt]
report_corner_timing $report_dir/5_eco_timing.txt $eco_corners
