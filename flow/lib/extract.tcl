# ============================================================================
# extract.tcl
# Parasitics of a saved routed database
# ============================================================================

# EXTRACT_DB in, EXTRACT_SPEF out, EXTRACT_SETUP names the level's setup.
source flow/lib/platform.tcl
source flow/lib/stage.tcl
source flow/lib/route.tcl
source $::env(EXTRACT_SETUP)

open_stage $::env(EXTRACT_DB) $corner $flavours $macro_cells
write_extracted_spef $::env(EXTRACT_SPEF)
