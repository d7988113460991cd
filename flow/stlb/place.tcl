# ============================================================================
# place.tcl
# Placement, repair and scan chains of stlb
# ============================================================================

source flow/lib/platform.tcl
source flow/lib/rc.tcl
source flow/lib/stage.tcl
source flow/lib/report.tcl
source scripts/scan_stitch.tcl
source flow/lib/spares.tcl
source flow/stlb/setup.tcl

set_thread_count $threads
file mkdir $report_dir

# ---------------------------------------------------------------- design
open_stage $build_dir/2_floorplan.odb $corner $flavours $macro_cells
read_liberty [dict get $bank_libs $corner]
read_sdc_checked $sdc_func
set_platform_dont_use
set_flow_rc M2-M7 M4-M7

# ---------------------------------------------------------------- global placement
# A first pass without the pins gives place_pins the cells' positions, so
# that each pin moves to its logic within its edge segment.
global_placement -skip_io -density $place_density
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
  -min_distance 1 -min_distance_in_tracks
global_placement -density $place_density -timing_driven

# ---------------------------------------------------------------- repair
# The SDC holds the scan enable by case analysis, and drive repair leaves
# a constant net alone. It is freed here so that its net of 1,500 loads is
# buffered, and held again for setup repair, as every mode holds it. Drive
# repair aims 20% below the slew limit, because its own wire estimate
# reads lower than the placement estimate of the reports.
unset_case_analysis [get_ports $scan_enable]
estimate_parasitics -placement
repair_design -slew_margin $slew_margin

# ---------------------------------------------------------------- scan chains
# Chain 8 takes the clk flops and chain 9 the ring_clk flops, each ordered
# by location from its scan input. The banks' chains pass through the
# top's ports by the RTL's connections.
scan::stitch $scan_chains $sync_first_stage $scan_column $report_dir/scan_chains.txt

# ---------------------------------------------------------------- repair after stitching
# The chain adds a load to every flop output, so drive and setup are
# repaired again. Ports sit at the ends of the spine, up to 260 um from the
# logic that shares their flops, so setup is repaired here already, ahead
# of the tree.
estimate_parasitics -placement
repair_design -slew_margin $slew_margin
set_case_analysis 0 [get_ports $scan_enable]
repair_timing -setup -sequence "sizeup,swap,buffer"
repair_design -slew_margin $slew_margin

# ---------------------------------------------------------------- spare cells
# The clusters go in after global placement, stitching and repair, count
# their x from the spine's west edge, are legalized with the rest and are
# then fixed, ahead of the clock tree.
set block [ord::get_db_block]
set spine_west 0
dict for {name place} $bank_instances {
  if {[lindex $place 0] eq "west"} {
    set spine_west [expr {max($spine_west, [[[$block findInst $name] getBBox] xMax])}]
  }
}
set spine_west [expr {double($spine_west) / [$block getDbUnitsPerMicron]}]
set placed_clusters [lmap cluster $spare_clusters {
  lassign $cluster name x y clocks
  list $name [expr {$spine_west + $x}] $y $clocks
}]
spares::insert $placed_clusters $spare_mix $spare_tag $report_dir/place_spares.txt

# ---------------------------------------------------------------- legal placement
detailed_placement
spares::fix
check_placement -verbose
check_macros 0

# ---------------------------------------------------------------- reports
estimate_parasitics -placement
report_cell_summary $report_dir/place_cells.txt place
check_constraints $report_dir/place_check_setup.txt
report_timing_summary $report_dir/place_timing.txt
report_checks -path_delay max -group_path_count $worst_paths -endpoint_path_count 1 \
  -fields {slew cap fanout input_pins} -digits 1 > $report_dir/place_worst_paths.txt

# ---------------------------------------------------------------- picture
# The supply nets would hide the cells, so they are left out.
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $report_dir/place.png

save_stage $build_dir/3_place.odb
