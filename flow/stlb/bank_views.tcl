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

# ---------------------------------------------------------------- budget view
# A setup arc of s at an input puts its required time at the clock pin's
# arrival plus the period, less s and the top's setup uncertainty. An arc
# of the period less the uncertainty, the insertion and the budget holds
# an input to the budget after the mean arrival at the bank's registers.
# Looser arcs are raised to that value and tighter ones are kept. Scan
# inputs keep their arcs, because the budget is one of functional mode and
# shift mode times them against its own period.
set budget_exempt {scan_en scan_in*}
set sdc_text [read [set handle [open $sdc_func]]]
close $handle
if {![regexp -line {^set core_period\s+(\d+)} $sdc_text -> period] ||
    ![regexp -line {^set_clock_uncertainty -setup\s+(\d+)} $sdc_text -> uncertainty]} {
  error "$sdc_func gives no core period or setup uncertainty"
}
set floor [expr {$period - $uncertainty - [lindex [exec cat $insertion_file] 1] - $bank_input_budget}]

set source [dict get $bank_libs $view_corner]
set target [dict get $bank_budget_libs $view_corner]
set handle [open $source]
set lines  [split [read $handle] \n]
close $handle

set output {}
set pin_name  ""
set in_setup  0
set in_values 0
set raised    0
set kept      0
set arcs      0
foreach line $lines {
  if {[regexp {^\s*(timing|pin)\s*\(} $line]} {
    set in_setup 0
  }
  regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin_name
  set exempt 0
  foreach pattern $budget_exempt {
    if {[string match $pattern $pin_name]} {
      set exempt 1
    }
  }
  if {!$exempt && [regexp {timing_type\s*:\s*setup_rising} $line]} {
    set in_setup 1
    incr arcs
  }
  if {$in_setup && [regexp {values\s*\(} $line]} {
    set in_values 1
  }
  if {$in_setup && $in_values} {
    set edited ""
    set rest   $line
    while {[regexp -indices {(-?[0-9]+\.?[0-9]*(?:[eE][-+]?[0-9]+)?)} $rest span]} {
      lassign $span first last
      set value [string range $rest $first $last]
      append edited [string range $rest 0 [expr {$first - 1}]]
      if {$value < $floor} {
        append edited [format %.5f $floor]
        incr raised
      } else {
        append edited $value
        incr kept
      }
      set rest [string range $rest [expr {$last + 1}] end]
    }
    set line "$edited$rest"
    if {[string match {*)*;*} $line]} {
      set in_values 0
    }
  }
  lappend output $line
}
if {!$arcs || !$raised && !$kept} {
  error "$source has no setup arc to raise"
}
set handle [open $target w]
puts -nonewline $handle [join $output \n]
close $handle
puts [format "wrote %s: %d setup arcs, %d values raised to %.1f ps, %d kept" $target $arcs $raised $floor $kept]

if {$view_corner eq $corner} {
  write_abstract_lef -bloat_occupied_layers $bank_lef
  puts "wrote $bank_lef"
}
