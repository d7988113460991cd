# ============================================================================
# flat_timing.tcl
# Flat timing of the top and its four banks
# ============================================================================

# Run as: FLAT_CORNER=SS|FF FLAT_MODE=func|shift sta -no_init -exit scripts/flat_timing.tcl
# Inputs default to the sign-off run folders FLAT_BANK_OUT and FLAT_TOP_OUT.
# Each miss prints one FAIL line, and any miss or error exits with 1.

cd [file dirname [file dirname [file normalize [info script]]]]
sta::set_thread_count 1

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# ---------------------------------------------------------------- verdicts
set failures 0

proc verdict {item passed text} {
  if {$passed} {
    puts [format "ok:   %-24s %s" $item $text]
  } else {
    incr ::failures
    puts [format "FAIL: %-24s %s" $item $text]
  }
}

proc finish {} {
  if {$::failures} {
    puts "FLAT TIMING FAIL"
    exit 1
  }
  puts "FLAT TIMING PASS"
  exit 0
}

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

if {[catch {

# ---------------------------------------------------------------- session
set corner        [setting FLAT_CORNER SS]
set mode          [setting FLAT_MODE func]
set bank_out      [setting FLAT_BANK_OUT build/signoff/stlb_bank]
set top_out       [setting FLAT_TOP_OUT  build/signoff/stlb]
set bank_netlist  [setting FLAT_BANK_NETLIST $bank_out/layout/final.v]
set bank_spef     [setting FLAT_BANK_SPEF    $bank_out/parasitics/$corner.spef]
set top_netlist   [setting FLAT_TOP_NETLIST  $top_out/layout/final.v]
set top_spef      [setting FLAT_TOP_SPEF     $top_out/parasitics/$corner.spef]
set reports       [setting FLAT_REPORTS build/checks/flat_timing/${mode}_$corner]

if {$corner ni {SS FF}} {
  error "FLAT_CORNER is $corner, not SS or FF"
}
if {$mode ni {func shift}} {
  error "FLAT_MODE is $mode, not func or shift"
}
file mkdir $reports
puts "flat timing: corner $corner, mode $mode, reports in $reports"

set bank_cell      stlb_bank
set bank_instances {u_bank_nw u_bank_ne u_bank_sw u_bank_se}

# The scan chains of the banks run between the top's ports, so their pins
# are timed by the top's port budgets and not by the bank's.
set scan_ports     {scan_en scan_in* scan_out*}

# ---------------------------------------------------------------- budgets
# Bank port budgets and clock insertion of the specification, in ps. An
# override in the environment may only tighten a budget.
proc budget {name value sense} {
  set variable FLAT_[string toupper $name]_PS
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    return $value
  }
  set override $::env($variable)
  if {![string is double -strict $override]} {
    error "$variable is '$override', not a number"
  }
  if {($sense eq "max" && $override > $value) || ($sense eq "min" && $override < $value)} {
    error "$variable = $override loosens the specification's $value ps"
  }
  puts "budget $name tightened from $value to $override ps"
  return $override
}

set usable_cycle   1020
set spec_output    250
set spec_outside   700

set input_max      [budget input_max   620           max]
set input_min      [budget input_min   0             min]
set output_max     [budget output_max  $spec_output  max]
set output_min     [budget output_min  0             min]
set outside_max    [budget outside_max $spec_outside max]

# The output total of 950 ps leaves the rest of the usable cycle for the
# skew between the top's registers and a bank's registers.
set skew_max       [budget skew_max [expr {$usable_cycle - $spec_output - $spec_outside}] max]

set insertion      [dict get {SS {150 300} FF {80 200}} $corner]
set insertion_low  [budget insertion_low  [lindex $insertion 0] min]
set insertion_high [budget insertion_high [lindex $insertion 1] max]

# ---------------------------------------------------------------- input files
set inputs [list $bank_netlist $top_netlist $bank_spef $top_spef]
set missing {}
foreach file $inputs {
  if {![file isfile $file] || [file size $file] == 0} {
    lappend missing $file
  }
}
verdict inputs [expr {![llength $missing]}] \
  [expr {[llength $missing] ? "missing or empty: [join $missing {, }]" : "[llength $inputs] files present"}]
if {[llength $missing]} {
  finish
}

# ---------------------------------------------------------------- libraries
# Both levels' flavours and the bank's SRAM view, as their flows read them.
# Each setup is read in its own interpreter, so none of its names leak here.
proc flow_settings {file names} {
  set reader [interp create]
  $reader eval [list source $file]
  set values [lmap name $names {$reader eval [list set $name]}]
  interp delete $reader
  return $values
}

source flow/lib/platform.tcl
lassign [flow_settings flow/stlb_bank/setup.tcl {flavours macro_cells}] bank_flavours macro_cells
lassign [flow_settings flow/stlb/setup.tcl {flavours sdc_func sdc_shift scan_enable}] \
  top_flavours sdc_func sdc_shift scan_enable
set flavours [lsort -unique [concat $bank_flavours $top_flavours]]

suppress_msg 1212
foreach file [concat [platform_cell_libs $corner $flavours] [platform_macro_libs $macro_cells]] {
  read_liberty $file
}

# ---------------------------------------------------------------- netlists
read_verilog $bank_netlist
read_verilog $top_netlist
link_design stlb

# Tap, filler and decap cells have no timing view and stay black boxes.
set unlinked {}
foreach name $bank_instances {
  set cell [get_cells -quiet $name]
  if {$cell eq "" || [get_property $cell ref_name] ne $bank_cell || ![get_property $cell is_hierarchical]} {
    lappend unlinked $name
  }
}
set physical 0
foreach instance [sta::network_leaf_instances] {
  set cell [$instance cell]
  if {[$cell liberty_cell] ne "NULL"} continue
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$cell name]]} {
    incr physical
  } else {
    lappend unlinked "[get_full_name $instance] ([$cell name])"
  }
}
verdict link [expr {![llength $unlinked]}] [expr {[llength $unlinked] \
  ? "[llength $unlinked] without a view: [join [lrange $unlinked 0 4] {, }]" \
  : "[llength [sta::network_leaf_instances]] cells, four $bank_cell instances, $physical physical cells"}]
if {[llength $unlinked]} {
  finish
}

# ---------------------------------------------------------------- parasitics
read_spef $top_spef
foreach name $bank_instances {
  read_spef -path $name $bank_spef
}

# Leaf pins of a bank's net of the given direction
proc net_pins {net direction} {
  set pins {}
  foreach pin [get_pins -quiet -of_objects [get_nets $net]] {
    if {[get_property $pin direction] eq $direction} {
      lappend pins $pin
    }
  }
  return $pins
}

# A driver whose net has no load (a spare SRAM output) needs no parasitics.
# Without the top's SPEF, a net that enters a bank has no parasitics from
# its driver, so the loads of each bank pin count as the top's.
proc loaded {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [sta::get_port_pin [get_ports $name]]
  }
  set pins [$pin connected_pin_iterator]
  set loads 0
  while {[$pins has_next]} {
    if {[[$pins next] is_load]} {
      incr loads
    }
  }
  $pins finish
  return $loads
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {[regexp -all {Found \d+} $annotation] != 2} {
  error "report_parasitic_annotation gave no counts"
}

# Unannotated drivers, then the drivers of partly annotated nets, each
# followed by its unannotated pins, which the report indents by two spaces.
set bare {}
set section 0
foreach line [split $annotation \n] {
  if {[string match Found* $line]} {
    incr section
    continue
  }
  if {![regexp {^( +)(\S+)$} $line -> indent name]} continue
  if {$section == 2 && [string length $indent] == 1} continue
  set name [string map {\\ {}} $name]
  if {[loaded $name]} {
    lappend bare $name
  }
}
set bank_bare [lsearch -all -inline -regexp $bare {^u_bank_(nw|ne|sw|se)/}]
set top_bare  [expr {[llength $bare] - [llength $bank_bare]}]
verdict annotation [expr {![llength $bare]}] \
  "[llength $bare] loaded pins unannotated ([llength $bank_bare] in banks, $top_bare at the top)"
if {[llength $bare]} {
  set handle [open $reports/unannotated.txt w]
  puts $handle [join $bare \n]
  close $handle
}

# ---------------------------------------------------------------- constraints
set ::clock_tree_built 1
read_sdc [dict get [list func $sdc_func shift $sdc_shift] $mode]
set_propagated_clock [all_clocks]

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, which
# leaves every gated register without a clock in shift mode. The scan
# enable is therefore held at the scan flops alone, as in the flow's checks.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports $scan_enable]
  set scan_enables {}
  foreach instance [sta::network_leaf_instances] {
    if {[string match SDF* [[$instance cell] name]] && ![string match spare_* [get_name $instance]]} {
      lappend scan_enables [sta::find_pin [get_full_name $instance]/SE]
    }
  }
  set_case_analysis 1 $scan_enables
}

set_operating_conditions -analysis_type on_chip_variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM view is typical only, so its arcs carry 10% at every corner.
foreach macro $macro_cells {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
}
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled      1

# ---------------------------------------------------------------- slack
foreach {side check} {max setup min hold} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    verdict $check 0 "no constrained path"
    continue
  }
  set worst [lindex $ends 0]
  verdict $check [expr {[$worst slack] >= 0}] \
    "worst slack [ps [$worst slack]] ps at [get_full_name [$worst pin]]"
  report_checks -path_delay $side -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/$check.rpt
}

# ---------------------------------------------------------------- clock arrivals
# Mean of the early and late arrival of the rising edge of clk at every
# register and SRAM clock pin, by level. Clock gates are no sinks.
set sinks {}
foreach pin [all_registers -clock_pins] {
  set cell [[$pin instance] cell]
  if {[string match ICG* [$cell name]]} continue
  set times {}
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[lindex [split [$path tag]] 3] eq "clk" && [string match "*(clock prop)*" [$path tag]]} {
        lappend times [$path arrival]
      }
    }
    $paths finish
  }
  if {![llength $times]} continue
  set name  [get_full_name $pin]
  set level [expr {[regexp {^(u_bank_\w+)/} $name -> instance] ? $instance : "top"}]
  set kind  [expr {[$cell name] in $macro_cells ? "macro" : "register"}]
  set time  [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
  dict lappend sinks $level [list $name $kind $time]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc register_mean {level} {
  set times {}
  foreach sink [dict get $::sinks $level] {
    lassign $sink name kind time
    if {$kind eq "register"} {
      lappend times $time
    }
  }
  return [mean $times]
}

if {![dict exists $sinks top]} {
  error "clk reaches no register of the top"
}
set top_mean [register_mean top]
puts "top registers: [llength [dict get $sinks top]], mean clock arrival [ps $top_mean] ps"

# ---------------------------------------------------------------- pin arrivals
# Latest or earliest arrival at a pin from a register launched by clk,
# with that register. Arrivals from the top's ports are left to the top's
# port budgets.
proc register_arrival {pin side} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  foreach edge {rise fall} {
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[lindex [split [$path tag]] 3] ne "clk" || [string match "*(clock*" [$path tag]]} continue
      set start [$path start_path]
      if {$start eq "NULL" || [[$start pin] is_top_level_port]} continue
      set time [$path arrival]
      if {![llength $found] || ($side eq "max" ? $time > [lindex $found 0] : $time < [lindex $found 0])} {
        set found [list $time [get_full_name [$start pin]]]
      }
    }
    $paths finish
  }
  return $found
}

# The outside delay of a bank output: from its driver in the bank to each
# capturing register of the top, with that register's setup time.
proc outside_delay {driver} {
  set driver_name [get_full_name $driver]
  sta::redirect_string_begin
  report_checks -through $driver -path_delay max -format json -group_path_count 10000 -endpoint_path_count 1
  set text [sta::redirect_string_end]
  set worst {}
  foreach check [lrange [split [string map {"\"type\": \"check\"" \x01} $text] \x01] 1 end] {
    regexp {"endpoint": "([^"]*)"} $check -> endpoint
    regexp {"path_group": "([^"]*)"} $check -> group
    if {$group ne "clk" || [string first / $endpoint] < 0 || [string match u_bank_* $endpoint]} continue
    set at [string first "\"pin\": \"$driver_name\"" $check]
    if {$at < 0 || ![regexp -start $at {"arrival": ([-+0-9.e]+)} $check -> departure]} {
      error "path to $endpoint does not show $driver_name"
    }
    regexp {"data_arrival_time": ([-+0-9.e]+)} $check -> arrival
    regexp {"margin": ([-+0-9.e]+)} $check -> margin
    set delay [expr {$arrival + $margin - $departure}]
    if {![llength $worst] || $delay > [lindex $worst 0]} {
      set worst [list $delay $endpoint]
    }
  }
  return $worst
}

proc scan_port {port} {
  foreach pattern $::scan_ports {
    if {[string match $pattern $port]} {
      return 1
    }
  }
  return 0
}

# ---------------------------------------------------------------- bank budgets
# Port times count from the mean clock arrival at the bank's own registers,
# which the bank's constraints assume. Its offset from the top's registers
# is held to the skew budget on its own line.
set table [open $reports/bank_ports.txt w]
puts $table [format "%-10s %-18s %-7s %9s %9s %9s  %s" instance pin kind max_ps min_ps outside_ps "latest launch or capture"]

foreach name $bank_instances {
  if {![dict exists $sinks $name]} {
    verdict "$name clock" 0 "clk reaches no register of the bank"
    continue
  }
  set bank_mean [register_mean $name]

  # clock insertion from the bank's clk pin, taken at its first clock cells
  set entry {}
  foreach pin [net_pins $name/clk input] {
    set times {}
    foreach side {min max} {
      set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
      while {[$paths has_next]} {
        lappend times [[$paths next] arrival]
      }
      $paths finish
    }
    lappend entry [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
  }
  set entry [tcl::mathfunc::min {*}$entry]
  set delays [lmap sink [dict get $sinks $name] {expr {[lindex $sink 2] - $entry}}]
  set low  [tcl::mathfunc::min {*}$delays]
  set high [tcl::mathfunc::max {*}$delays]
  set middle [mean $delays]
  verdict "$name insertion" [expr {$middle * 1e12 >= $insertion_low && $middle * 1e12 <= $insertion_high}] \
    "mean [ps $middle] ps over [llength $delays] sinks (from [ps $low] to [ps $high] ps), limits $insertion_low to $insertion_high ps"

  # Every sink within the skew allowance of the mean, from which the
  # budgets count (specification, section 11.3)
  set spread [expr {max($high - $middle, $middle - $low)}]
  verdict "$name sink spread" [expr {$spread * 1e12 <= $skew_max}] \
    "[ps [expr {$low - $middle}]] to +[ps [expr {$high - $middle}]] ps about the mean, limit $skew_max ps"

  # skew of the bank's registers against the top's
  set skew [expr {$bank_mean - $top_mean}]
  verdict "$name skew" [expr {abs($skew) * 1e12 <= $skew_max}] \
    "[ps $skew] ps (bank [ps $bank_mean], top [ps $top_mean]), limit $skew_max ps"

  # inputs
  set latest   {}
  set earliest {}
  set constant {}
  set untimed  {}
  set timed    0
  foreach pin [get_pins $name/*] {
    set port [string range [get_full_name $pin] [string length $name/] end]
    if {[get_property $pin direction] ne "input" || $port eq "clk" || [scan_port $port]} continue
    set late  {}
    set early {}
    set loads [net_pins $name/$port input]
    foreach load $loads {
      set found [register_arrival $load max]
      if {[llength $found] && (![llength $late] || [lindex $found 0] > [lindex $late 0])} {
        set late $found
      }
      set found [register_arrival $load min]
      if {[llength $found] && (![llength $early] || [lindex $found 0] < [lindex $early 0])} {
        set early $found
      }
    }
    if {![llength $late]} {
      if {[llength $loads] && [sta::pin_sim_logic_value [lindex $loads 0]] in {0 1}} {
        lappend constant $port
      } else {
        lappend untimed $port
      }
      continue
    }
    incr timed
    set late_time  [expr {[lindex $late 0]  - $bank_mean}]
    set early_time [expr {[lindex $early 0] - $bank_mean}]
    puts $table [format "%-10s %-18s %-7s %9s %9s %9s  %s" $name $port input [ps $late_time] [ps $early_time] - [lindex $late 1]]
    if {![llength $latest] || $late_time > [lindex $latest 0]} {
      set latest [list $late_time $port [lindex $late 1]]
    }
    if {![llength $earliest] || $early_time < [lindex $earliest 0]} {
      set earliest [list $early_time $port [lindex $early 1]]
    }
  }
  puts "$name: $timed inputs timed, constant: [join $constant { }]"
  if {[llength $untimed]} {
    verdict "$name inputs" 0 "[llength $untimed] inputs neither constant nor launched by a register: [join $untimed { }]"
  } elseif {![llength $latest]} {
    verdict "$name inputs" 0 "no input is launched by a register"
  }
  if {[llength $latest]} {
    verdict "$name input max" [expr {[lindex $latest 0] * 1e12 <= $input_max}] \
      "[ps [lindex $latest 0]] ps at [lindex $latest 1] from [lindex $latest 2], limit $input_max ps"
    verdict "$name input min" [expr {[lindex $earliest 0] * 1e12 >= $input_min}] \
      "[ps [lindex $earliest 0]] ps at [lindex $earliest 1] from [lindex $earliest 2], limit $input_min ps"
  }

  # outputs
  set latest   {}
  set earliest {}
  set outside  {}
  set unloaded {}
  set untimed  {}
  foreach pin [get_pins $name/*] {
    set port [string range [get_full_name $pin] [string length $name/] end]
    if {[get_property $pin direction] ne "output" || [scan_port $port]} continue
    set driver [lindex [net_pins $name/$port output] 0]
    if {$driver eq ""} {
      error "$name/$port has no driver in the bank"
    }
    set late  [register_arrival $driver max]
    set early [register_arrival $driver min]
    if {![llength $late]} {
      lappend untimed $port
      continue
    }
    set late_time  [expr {[lindex $late 0]  - $bank_mean}]
    set early_time [expr {[lindex $early 0] - $bank_mean}]
    if {![llength $latest] || $late_time > [lindex $latest 0]} {
      set latest [list $late_time $port]
    }
    if {![llength $earliest] || $early_time < [lindex $earliest 0]} {
      set earliest [list $early_time $port]
    }
    set delay [outside_delay $driver]
    if {![llength $delay]} {
      lappend unloaded $port
      puts $table [format "%-10s %-18s %-7s %9s %9s %9s  %s" $name $port output [ps $late_time] [ps $early_time] - -]
      continue
    }
    puts $table [format "%-10s %-18s %-7s %9s %9s %9s  %s" $name $port output [ps $late_time] [ps $early_time] \
      [ps [lindex $delay 0]] [lindex $delay 1]]
    if {![llength $outside] || [lindex $delay 0] > [lindex $outside 0]} {
      set outside [list {*}$delay $port]
    }
  }
  if {[llength $untimed]} {
    verdict "$name outputs" 0 "[llength $untimed] outputs not launched by a register: [join $untimed { }]"
  } elseif {![llength $latest]} {
    verdict "$name outputs" 0 "no output is launched by a register"
  }
  if {[llength $latest]} {
    verdict "$name output max" [expr {[lindex $latest 0] * 1e12 <= $output_max}] \
      "[ps [lindex $latest 0]] ps at [lindex $latest 1], limit $output_max ps"
    verdict "$name output min" [expr {[lindex $earliest 0] * 1e12 >= $output_min}] \
      "[ps [lindex $earliest 0]] ps at [lindex $earliest 1], limit $output_min ps"
  }
  if {![llength $outside]} {
    verdict "$name outside" 0 "no bank output reaches a register of the top"
  } else {
    verdict "$name outside" [expr {[lindex $outside 0] * 1e12 <= $outside_max}] \
      "[ps [lindex $outside 0]] ps from [lindex $outside 2] to [lindex $outside 1], limit $outside_max ps"
  }
  puts "$name: [llength $unloaded] outputs reach no register of the top: [join $unloaded { }]"
}
close $table

} message]} {
  verdict run 0 [lindex [split $message \n] 0]
  puts $::errorInfo
}
finish
