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
# The top's repair sees the bank through its arcs, which are looser than
# the port budgets wherever the bank has slack, so the budget view raises
# them to the budgets (specification, section 13.3):
#   - a setup arc of s puts an input's required time at the clock pin's
#     arrival plus the period, less s and the setup uncertainty, so inputs
#     get at least the period less the uncertainty, the insertion and the
#     620 ps input budget;
#   - each output gets the load at which its clock-to-output delay reaches
#     the insertion and the 250 ps output budget, less a 20 ps allowance,
#     as its max_capacitance. Flat timing of run r14 read the outputs
#     16 ps later than the view's arcs at the same load (large_held:
#     253.9 ps at u_bank_sw with 8.3 fF, where the view gives 237.3 ps;
#     236.4 ps at u_bank_nw with 2.5 fF, where it gives 220.8 ps), so
#     u_bank_sw failed the budget with its load within the limit drawn at
#     the full budget. The cause of the gap is not established;
#   - at the slow corner each clock-to-output delay is raised to the period
#     less the uncertainty and the 700 ps outside budget, plus the
#     insertion, so that the top's own path from the pin gets no more.
# Only the slow view raises outputs, because a later clock-to-output at the
# fast corner would hide hold misses at the top. Scan ports keep their
# arcs, because shift mode times them against its own period.
set budget_exempt       {scan_en scan_in* scan_out*}
set bank_output_budget  250
set bank_output_allowance 20
set bank_outside_budget 700

set sdc_text [read [set handle [open $sdc_func]]]
close $handle
if {![regexp -line {^set core_period\s+(\d+)} $sdc_text -> period] ||
    ![regexp -line {^set_clock_uncertainty -setup\s+(\d+)} $sdc_text -> uncertainty]} {
  error "$sdc_func gives no core period or setup uncertainty"
}
set inside        [lindex [exec cat $insertion_file] 1]
set input_floor   [expr {$period - $uncertainty - $inside - $bank_input_budget}]
set output_limit  [expr {$inside + $bank_output_budget - $bank_output_allowance}]
set output_floor  [expr {$period - $uncertainty + $inside - $bank_outside_budget}]
set raise_outputs [expr {$view_corner eq $corner}]

set source [dict get $bank_libs $view_corner]
set target [dict get $bank_budget_libs $view_corner]
set handle [open $source]
set lines  [split [read $handle] \n]
close $handle

proc table_numbers {line} {
  return [regexp -all -inline -- {-?[0-9]+\.?[0-9]*(?:[eE][-+]?[0-9]+)?} [string range $line [string first ( $line] end]]
}

# Largest load of a one-dimensional delay table whose delay stays within
# the limit, by linear interpolation, or the first load if none does.
proc load_within {loads delays limit} {
  if {[lindex $delays 0] > $limit} {
    return [lindex $loads 0]
  }
  for {set i 1} {$i < [llength $loads]} {incr i} {
    set delay [lindex $delays $i]
    if {$delay > $limit} {
      set low_load  [lindex $loads [expr {$i - 1}]]
      set low_delay [lindex $delays [expr {$i - 1}]]
      return [expr {$low_load + ([lindex $loads $i] - $low_load) * ($limit - $low_delay) / ($delay - $low_delay)}]
    }
  }
  return [lindex $loads end]
}

# The state of each line: its pin, the pin's direction, the timing type and
# the table it stands in.
proc line_state {line} {
  upvar pin_name pin_name direction direction timing_type timing_type table table exempt exempt
  if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin_name]} {
    set direction   ""
    set timing_type ""
    set table       ""
    set exempt      0
    foreach pattern $::budget_exempt {
      if {[string match $pattern $pin_name]} {
        set exempt 1
      }
    }
  }
  if {[regexp {^\s*timing\s*\(} $line]} {
    set timing_type ""
    set table       ""
  }
  regexp {direction\s*:\s*(\w+)} $line -> direction
  regexp {timing_type\s*:\s*(\w+)} $line -> timing_type
  regexp {^\s*(\w+)\s*\(\w*\)\s*\{} $line -> table
}

# first pass: each output's load limit
set pin_name ""
set direction ""
set timing_type ""
set table ""
set exempt 0
set limits {}
foreach line $lines {
  line_state $line
  if {$exempt || $direction ne "output" || $timing_type ne "rising_edge" || $table ni {cell_rise cell_fall}} continue
  if {[regexp {^\s*index_1\s*\(} $line]} {
    set loads [table_numbers $line]
  } elseif {[regexp {^\s*values\s*\(} $line]} {
    set delays [table_numbers $line]
    if {![string match {*)*;*} $line] || [llength $delays] != [llength $loads]} {
      error "$source: $table of $pin_name is not a one-dimensional table on one line"
    }
    set load [load_within $loads $delays $output_limit]
    if {![dict exists $limits $pin_name] || $load < [dict get $limits $pin_name]} {
      dict set limits $pin_name $load
    }
  }
}

# second pass: the raised view
set pin_name ""
set direction ""
set timing_type ""
set table ""
set exempt 0
set output {}
set in_values 0
set tables 0
set setup_raised 0
set output_raised 0
set kept 0
foreach line $lines {
  line_state $line
  set raise ""
  if {!$exempt && $timing_type eq "setup_rising"} {
    set raise $input_floor
  } elseif {!$exempt && $raise_outputs && $direction eq "output" && $timing_type eq "rising_edge" &&
            $table in {cell_rise cell_fall}} {
    set raise $output_floor
  }
  if {$raise ne "" && [regexp {^\s*values\s*\(} $line]} {
    set in_values 1
    incr tables
  }
  if {$raise ne "" && $in_values} {
    set edited ""
    set rest   $line
    while {[regexp -indices {(-?[0-9]+\.?[0-9]*(?:[eE][-+]?[0-9]+)?)} $rest span]} {
      lassign $span first last
      set value [string range $rest $first $last]
      append edited [string range $rest 0 [expr {$first - 1}]]
      if {$value < $raise} {
        append edited [format %.5f $raise]
        if {$timing_type eq "setup_rising"} {
          incr setup_raised
        } else {
          incr output_raised
        }
      } else {
        append edited $value
        incr kept
      }
      set rest [string range $rest [expr {$last + 1}] end]
    }
    set line "$edited$rest"
  }
  if {[string match {*)*;*} $line]} {
    set in_values 0
  }
  lappend output $line
  if {[regexp {direction\s*:\s*output} $line] && [dict exists $limits $pin_name]} {
    regexp {^(\s*)} $line -> indent
    lappend output [format "%smax_capacitance : %.4f;" $indent [dict get $limits $pin_name]]
  }
}
if {!$tables || ![dict size $limits]} {
  error "$source has no setup arc or clock-to-output table"
}
set handle [open $target w]
puts -nonewline $handle [join $output \n]
close $handle
set tightest [tcl::mathfunc::min {*}[dict values $limits]]
puts [format "wrote %s: %d setup values raised to %.1f ps, %d clock-to-output values raised to %.1f ps, %d kept, %d outputs limited to %.1f to %.1f fF" \
  $target $setup_raised $input_floor $output_raised $output_floor $kept [dict size $limits] $tightest \
  [tcl::mathfunc::max {*}[dict values $limits]]]

if {$view_corner eq $corner} {
  write_abstract_lef -bloat_occupied_layers $bank_lef
  puts "wrote $bank_lef"
}
