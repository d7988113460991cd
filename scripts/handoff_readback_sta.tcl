# ============================================================================
# handoff_readback_sta.tcl
# Hand-off timing views read back into OpenSTA
# ============================================================================

# Run as: HANDOFF_LEVEL=stlb_bank|stlb HANDOFF_CORNER=SS|TT|FF HANDOFF_MODE=func|shift
#         HANDOFF_CHECK=design|liberty HANDOFF_DIR=... sta -exit scripts/handoff_readback_sta.tcl
# design:  the netlist with the cells' Liberty, the SPEF and the SDC.
# liberty: the level's own Liberty, instantiated by a wrapper made from the
#          netlist's port list, with its clocks.
# Every verdict is one READBACK line, and a miss exits with 1.

source flow/lib/platform.tcl

set level   $::env(HANDOFF_LEVEL)
set corner  $::env(HANDOFF_CORNER)
set mode    $::env(HANDOFF_MODE)
set check   $::env(HANDOFF_CHECK)
set dir     $::env(HANDOFF_DIR)
set tag     [string tolower $corner]
set reports $dir/readback
file mkdir $reports

set failures 0
proc verdict {item passed text} {
  if {!$passed} {
    incr ::failures
  }
  puts [format "READBACK %-4s %-40s %s" [expr {$passed ? "ok" : "FAIL"}] $item $text]
}

proc read_nonempty {command file} {
  if {![file isfile $file] || [file size $file] == 0} {
    error "$file is missing or empty"
  }
  $command $file
}

# ---------------------------------------------------------------- level settings
set reader [interp create]
$reader eval [list source flow/$level/setup.tcl]
set flavours    [$reader eval {set flavours}]
set macro_cells [$reader eval {set macro_cells}]
interp delete $reader

set netlist $dir/$level/$level.v

if {[catch {

if {$check eq "design"} {

  # -------------------------------------------------------------- netlist and cells
  suppress_msg 1212
  foreach file [concat [platform_cell_libs $corner $flavours] [platform_macro_libs $macro_cells]] {
    read_liberty $file
  }
  if {$level eq "stlb"} {
    read_nonempty read_liberty $dir/stlb_bank/stlb_bank_$tag.lib
  }
  read_nonempty read_verilog $netlist
  link_design $level
  set cells [llength [get_cells *]]
  verdict $level.v/$corner [expr {$cells > 0}] "linked $level with $cells instances at $corner"

  # -------------------------------------------------------------- parasitics and constraints
  # The constraints come before the parasitics, because a load set after
  # read_spef is timed wrongly until the SPEF is read again.
  set sdc_file $dir/$level/$level.$mode.sdc
  read_nonempty read_sdc $sdc_file
  set spef_file $dir/$level/$level.$corner.spef
  read_nonempty read_spef $spef_file
  set nets       [llength [get_nets *]]
  verdict $level.$corner.spef [expr {$nets > 0}] "read onto $nets nets"

  # -------------------------------------------------------------- timing
  set file $reports/${level}_${mode}_$tag.txt
  report_checks -path_delay max -group_path_count 3 -digits 1 > $file
  report_checks -path_delay min -group_path_count 3 -digits 1 >> $file
  check_setup -verbose >> $file
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set endpoints [llength [sta::endpoints]]
  verdict $level.$mode.sdc/$corner [expr {$endpoints > 0 && [string is double -strict $setup]}] \
    [format "%d endpoints, setup %.1f ps, hold %.1f ps, report %s" $endpoints $setup $hold $file]

} else {

  # -------------------------------------------------------------- level's own view
  set lib_file $dir/$level/${level}_$tag.lib
  read_nonempty read_liberty $lib_file
  set lib_cell [get_lib_cells -quiet */$level]
  if {$lib_cell eq ""} {
    error "$lib_file has no cell $level"
  }

  # The wrapper takes the netlist's port declarations and connects each
  # to an instance of the level, so that linking finds every port in the
  # view.
  set handle [open $netlist]
  set text [read $handle]
  close $handle
  set declarations [regexp -all -inline -line {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+)\s*;} $text]
  set ports {}
  set lines {}
  foreach {all direction range name} $declarations {
    lappend ports $name
    lappend lines " $direction $range$name;"
  }
  if {![llength $ports]} {
    error "$netlist declares no ports"
  }
  set wrapper $reports/${level}_wrapper.v
  set handle [open $wrapper w]
  puts $handle "module ${level}_wrapper ([join $ports {, }]);"
  puts $handle [join $lines \n]
  puts $handle " $level u_$level ([join [lmap port $ports {format ".%s(%s)" $port $port}] {, }]);"
  puts $handle "endmodule"
  close $handle

  read_verilog $wrapper
  link_design ${level}_wrapper
  set bits    0
  set missing {}
  foreach port [get_ports *] {
    incr bits
    set name [get_full_name $port]
    if {[get_pins -quiet u_$level/$name] eq ""} {
      lappend missing $name
    }
  }
  verdict ${level}_$tag.lib [expr {$bits > 0 && ![llength $missing]}] \
    "[expr {$bits - [llength $missing]}] of $bits netlist port bits found on the view's cell[expr {[llength $missing] ? ", missing: [lrange $missing 0 9]" : ""}]"

  # Clocks at the level's period, inputs arriving with the clock and
  # outputs captured by it, so that every arc of the view is used.
  create_clock -name clk -period 1111 [get_ports clk]
  if {[llength [get_ports -quiet ring_clk]]} {
    create_clock -name ring_clk -period 4000 [get_ports ring_clk]
    set_clock_groups -asynchronous -group clk -group ring_clk
  }
  set data_in [lsearch -all -inline -not -regexp [lmap port [all_inputs] {get_full_name $port}] {^(clk|ring_clk)$}]
  set_input_delay 0 -clock clk [get_ports $data_in]
  set_output_delay 0 -clock clk [all_outputs]

  set file $reports/${level}_lib_$tag.txt
  report_checks -path_delay max -group_path_count 3 -digits 1 > $file
  report_checks -path_delay min -group_path_count 3 -digits 1 >> $file
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set timed [string is double -strict $setup]
  verdict ${level}_$tag.lib/checks $timed \
    [format "setup %.1f ps, hold %.1f ps against a bare clock, report %s" $setup $hold $file]
}

} message]} {
  verdict $level/$check/$corner 0 "error: $message"
}

exit [expr {$failures ? 1 : 0}]
