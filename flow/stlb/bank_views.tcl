# ============================================================================
# bank_views.tcl
# Abstract and timing views of the placed bank
# ============================================================================

source flow/lib/platform.tcl
source flow/lib/rc.tcl
source flow/lib/stage.tcl
source flow/lib/corners.tcl
source flow/lib/block_latency.tcl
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

# ---------------------------------------------------------------- parasitics
# A routed bank's views take the parasitics that its final stage extracted,
# which its own timing reports use. Extracted again in this session, the
# clock tree came out about 40 ps faster at SS. They are read before the
# constraints, since the port budgets count from the register at the mean
# clock arrival, which the constraints find as they are read.
set_flow_rc M2-M6 M4-M6
if {$routed} {
  set bank_spef [file rootname $bank_db].spef
  if {![file exists $bank_spef]} {
    error "$bank_db is routed, but $bank_spef is missing"
  }
  read_spef $bank_spef
} else {
  estimate_parasitics -placement
}

# ---------------------------------------------------------------- constraints
# write_timing_model counts an input's driving cell into every arc of that
# input, clock included, so the bank's SDC is read with set_driving_cell
# switched off.
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $bank_sdc
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell

# ---------------------------------------------------------------- views
set corner_tag [string tolower $view_corner]
write_timing_model -library_name ${bank_cell}_$corner_tag -cell_name $bank_cell \
  [dict get $bank_libs $view_corner]
puts "wrote [dict get $bank_libs $view_corner]"

# ---------------------------------------------------------------- insertion
# The top balances each bank by the mean arrival at the bank's registers,
# from which the bank's port budgets count, so the mean goes beside the view.
# A placed bank has no tree, and its clock is ideal.
set insertion_file [file rootname [dict get $bank_libs $view_corner]].insertion
set handle [open $insertion_file w]
puts $handle [format "clk %.1f" [expr {$routed ? [register_mean_arrival clk default] : 0.0}]]
close $handle
puts "wrote $insertion_file: [exec cat $insertion_file]"

if {$view_corner eq $corner} {
  write_abstract_lef -bloat_occupied_layers $bank_lef
  puts "wrote $bank_lef"
}
