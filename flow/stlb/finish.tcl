# ============================================================================
# finish.tcl
# Final database, DEF, netlist, GDS, extracted timing of stlb
# ============================================================================

source flow/lib/platform.tcl
source flow/lib/stage.tcl
source flow/lib/report.tcl
source flow/lib/corners.tcl
source flow/lib/stream.tcl
source flow/lib/block_latency.tcl
source flow/lib/route.tcl
source flow/stlb/setup.tcl

set_thread_count $backend_threads
open_stage_corners $build_dir/5_eco.odb $report_corners $flavours $macro_cells
foreach corner $report_corners {
  read_liberty -corner $corner [dict get $bank_libs $corner]
}

# ---------------------------------------------------------------- final views
# The database and DEF are written before extraction, which drops the
# router's patches.
global_connect
check_supplies {VDD VSS}
save_stage $build_dir/6_final.odb
write_def $build_dir/6_final.def

write_logic_netlist $build_dir/6_final.v

# ---------------------------------------------------------------- GDS
# The bank's abstract is not a platform LEF, so the stream is given its
# path in place of the platform's.
rename platform_macro_lefs platform_only_macro_lefs
proc platform_macro_lefs {macros} {
  return [lmap macro $macros {
    expr {$macro eq $::bank_cell ? $::bank_lef : [platform_only_macro_lefs $macro]}
  }]
}
stream_gds $build_dir/6_final.def $build_dir/6_final.top.gds $design $flavours \
  [list $bank_cell] $report_dir/6_final_gds.log

# The bank's own layout fills its empty cell, so that the GDS is whole.
set bank_gds [expr {[info exists ::env(BANK_GDS)] ? $::env(BANK_GDS) : "build/stlb_bank/6_final.gds"}]
exec klayout -zz -rd top_gds=$build_dir/6_final.top.gds -rd bank_gds=$bank_gds \
  -rd out_gds=$build_dir/6_final.gds -r flow/stlb/merge_bank_gds.py >& $report_dir/6_final_merge.log
file delete $build_dir/6_final.top.gds

# ---------------------------------------------------------------- extraction
write_extracted_spef $build_dir/6_final.spef
read_corner_spef $build_dir/6_final.spef $report_corners

# ---------------------------------------------------------------- timing
set ::clock_tree_built 1
read_sdc_checked $sdc_func
check_constraints $report_dir/6_final_check_setup.txt
report_corner_timing $report_dir/6_final_timing.txt $report_corners
report_clock_insertion $report_dir/6_final_insertion.txt $report_corners [list $bank_cell]
report_block_balance $report_dir/6_final_bank_balance.txt $report_corners clk $bank_cell clk $bank_libs

# Sign-off holds the clock pins to 60 ps at TT.
report_clock_slew $report_dir/6_final_clock_slew.txt $report_corners $clock_slew_limit
report_cell_summary $report_dir/6_final_cells.txt final

# ---------------------------------------------------------------- picture
# The supply nets would hide the cells, so they are left out.
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $report_dir/6_final.png
