# ============================================================================
# handoff_top_views.tcl
# Abstract and timing views of the routed top
# ============================================================================

# Run as: HANDOFF_CORNER=SS|TT|FF HANDOFF_DIR=... openroad -exit scripts/handoff_top_views.tcl
# The bank's hand-off view of the same corner must exist.

source flow/lib/platform.tcl
source flow/lib/stage.tcl
source flow/lib/corners.tcl
source flow/lib/block_latency.tcl
source flow/stlb/setup.tcl

set view_corner $::env(HANDOFF_CORNER)
set top_db      $::env(TOP_DB)
set out_dir     $::env(HANDOFF_DIR)/stlb
set corner_tag  [string tolower $view_corner]
set bank_lib    $::env(HANDOFF_DIR)/stlb_bank/stlb_bank_$corner_tag.lib
file mkdir $out_dir

# ---------------------------------------------------------------- design
# One corner a session: with several loaded, each view would get the slow
# corner's clock-to-output.
open_stage $top_db $view_corner $flavours $macro_cells
read_liberty $bank_lib
set block [ord::get_db_block]
if {[$block getName] ne $design} {
  error "$top_db holds [$block getName], not $design"
}
set ::clock_tree_built 1

# ---------------------------------------------------------------- constraints
# write_timing_model counts an input's driving cell into every arc of that
# input, clock included, so the SDC is read with set_driving_cell switched
# off.
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $sdc_func
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell

# ---------------------------------------------------------------- parasitics
set top_spef [file rootname $top_db].spef
if {![file exists $top_spef]} {
  error "$top_spef is missing"
}
read_spef $top_spef

# ---------------------------------------------------------------- views
set lib_file $out_dir/stlb_$corner_tag.lib
write_timing_model -library_name stlb_$corner_tag -cell_name $design $lib_file
puts "wrote $lib_file"

# ---------------------------------------------------------------- insertion
# Port budgets count from the mean arrival at the top's own registers,
# which leaves out the banks' clock pins.
set insertion_file $out_dir/stlb_$corner_tag.insertion
set handle [open $insertion_file w]
foreach clock {clk ring_clk} {
  set own {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    dict set own [get_full_name $pin] 1
  }
  set arrivals {}
  dict for {pin found} [clock_pin_latencies default] {
    lassign $found cell latency
    if {[dict exists $own $pin] && $cell ne $bank_cell} {
      lappend arrivals $latency
    }
  }
  puts $handle [format "%s %.1f" $clock [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
}
close $handle
puts "wrote $insertion_file: [exec cat $insertion_file]"

if {$view_corner eq $corner} {
  write_abstract_lef -bloat_occupied_layers $out_dir/stlb.lef
  puts "wrote $out_dir/stlb.lef"
}
