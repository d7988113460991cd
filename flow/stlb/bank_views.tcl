# ============================================================================
# bank_views.tcl
# Abstract and timing views of the placed bank
# ============================================================================

source flow/lib/platform.tcl
source flow/lib/rc.tcl
source flow/lib/stage.tcl
source flow/stlb/setup.tcl

set_thread_count $threads
set view_corner $::env(VIEW_CORNER)
set bank_db     $::env(BANK_DB)
file mkdir $views_dir

# ---------------------------------------------------------------- bank settings
# Libraries, macros and constraints are the bank flow's own, read in a
# separate interpreter so that none of its settings leak into this one.
set reader [interp create]
$reader eval [list source flow/stlb_bank/setup.tcl]
set bank_flavours [$reader eval {set flavours}]
set bank_sram     [$reader eval {set macro_cells}]
set bank_sdc      [$reader eval {set sdc_func}]
interp delete $reader

# ---------------------------------------------------------------- design
# One corner a session: with several loaded, each view would get the slow
# corner's clock-to-output.
open_stage $bank_db $view_corner $bank_flavours $bank_sram
set block [ord::get_db_block]
if {[$block getName] ne $bank_cell} {
  error "$bank_db holds [$block getName], not $bank_cell"
}

# A routed bank has its clock tree, so its clocks are propagated.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set ::clock_tree_built $routed

# ---------------------------------------------------------------- constraints
# write_timing_model counts an input's driving cell into every arc of that
# input, clock included, so the bank's SDC is read with set_driving_cell
# switched off.
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $bank_sdc
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell

# ---------------------------------------------------------------- parasitics
set_flow_rc M2-M6 M4-M6
if {$routed} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

# ---------------------------------------------------------------- views
set corner_tag [string tolower $view_corner]
write_timing_model -library_name ${bank_cell}_$corner_tag -cell_name $bank_cell \
  [dict get $bank_libs $view_corner]
puts "wrote [dict get $bank_libs $view_corner]"

if {$view_corner eq $corner} {
  write_abstract_lef -bloat_occupied_layers $bank_lef
  puts "wrote $bank_lef"
}
