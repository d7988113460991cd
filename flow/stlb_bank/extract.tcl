# ============================================================================
# extract.tcl
# Parasitics of a routed bank database
# ============================================================================

# Extraction drops the router's patches from the open database, so it runs
# in a session of its own: EXTRACT_DB in, EXTRACT_SPEF out.
source flow/lib/platform.tcl
source flow/lib/stage.tcl
source flow/stlb_bank/setup.tcl

set_thread_count 8
open_stage $::env(EXTRACT_DB) $corner $flavours $macro_cells
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
