# ============================================================================
# corner_timing.tcl
# Timing of a routed top in one mode at one corner
# ============================================================================

# TIMING_DB, TIMING_SPEF, TIMING_SDC and TIMING_CORNER in, TIMING_REPORT
# out. One corner is loaded, as sign-off loads it, so the port budgets
# count from that corner's own mean clock arrival.
source flow/lib/platform.tcl
source flow/lib/stage.tcl
source flow/lib/report.tcl
source flow/stlb/setup.tcl

set timing_corner $::env(TIMING_CORNER)
open_stage $::env(TIMING_DB) $timing_corner $flavours $macro_cells
read_liberty [dict get $bank_libs $timing_corner]

# The SDC is read once the parasitics are in, so that its budgets count
# from the extracted clock arrival. Its output loads are timed only after
# the SPEF is read again.
read_spef $::env(TIMING_SPEF)
set ::clock_tree_built 1
read_sdc_checked $::env(TIMING_SDC)
read_spef $::env(TIMING_SPEF)
report_timing_summary $::env(TIMING_REPORT)
