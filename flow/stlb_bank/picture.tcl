# ============================================================================
# picture.tcl
# Layout picture of the placed bank
# ============================================================================

source flow/lib/report.tcl
source flow/stlb_bank/setup.tcl

set_thread_count $threads
read_db $build_dir/3_place.odb
save_layout_picture $report_dir/3_place.png
