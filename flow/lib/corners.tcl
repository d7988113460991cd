# ============================================================================
# corners.tcl
# Sessions and reports with several corners loaded
# ============================================================================

# ---------------------------------------------------------------- session
# Every corner gets the flow's cell libraries of its own and the macros'
# one Liberty view, which has no corner of its own.
proc open_stage_corners {file corners flavours macros} {
  read_db $file
  define_corners {*}$corners
  suppress_message STA 1212
  foreach corner $corners {
    foreach lib [concat [platform_cell_libs $corner $flavours] [platform_macro_libs $macros]] {
      read_liberty -corner $corner $lib
    }
  }
}

# ---------------------------------------------------------------- timing
proc report_corner_timing {file corners} {
  set handle [open $file w]
  puts $handle [format "%-8s %12s %12s %12s %12s" corner setup_wns setup_tns setup_worst hold_worst]
  foreach corner $corners {
    set setup [sta::worst_slack -corner $corner -max]
    set hold  [sta::worst_slack -corner $corner -min]
    set tns   [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] max]]
    puts $handle [format "%-8s %12.1f %12.1f %12.1f %12.1f" $corner [expr {min($setup, 0.0)}] $tns $setup $hold]
  }
  close $handle
  foreach corner $corners {
    report_checks -path_delay max -scenes $corner -group_path_count 5 \
      -fields {slew cap fanout} -digits 1 >> $file
    report_checks -path_delay min -scenes $corner -group_path_count 5 -digits 1 >> $file
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  puts [exec head -[expr {[llength $corners] + 1}] $file]
}

# ---------------------------------------------------------------- clock arrival
# Cell and latency of the rising edge at each clock pin of a register or
# macro at one corner, the mean of its early and late arrival, in ps. Clock gates
# are left out. The corner is read from each path's tag.
proc clock_pin_latencies {corner} {
  sta::worst_slack_cmd max
  set latencies {}
  foreach pin [sta::all_registers -clock_pins] {
    set cell [[[$pin instance] cell] name]
    if {[string match ICG* $cell]} continue
    set arrivals {}
    set vertex [lindex [$pin vertices] 0]
    foreach side {min max} {
      set paths [$vertex path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[lindex [$path tag] 1] eq $corner && [string match "*(clock prop)*" [$path tag]]} {
          lappend arrivals [$path arrival]
        }
      }
      $paths finish
    }
    if {[llength $arrivals]} {
      set middle [expr {([tcl::mathfunc::min {*}$arrivals] + [tcl::mathfunc::max {*}$arrivals]) / 2}]
      dict set latencies [sta::get_full_name $pin] [list $cell [sta::time_sta_ui $middle]]
    }
  }
  return $latencies
}

proc report_clock_insertion {file corners macros} {
  set handle [open $file w]
  puts $handle [format "%-8s %-10s %7s %9s %9s %9s %9s" corner sinks count min_ps mean_ps max_ps spread_ps]
  foreach corner $corners {
    set groups {registers {} macros {} all {}}
    dict for {pin found} [clock_pin_latencies $corner] {
      lassign $found cell latency
      set group [expr {$cell in $macros ? "macros" : "registers"}]
      dict lappend groups $group $latency
      dict lappend groups all $latency
    }
    dict for {group values} $groups {
      if {![llength $values]} continue
      set low  [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      puts $handle [format "%-8s %-10s %7d %9.1f %9.1f %9.1f %9.1f" $corner $group [llength $values] \
        $low $mean $high [expr {$high - $low}]]
    }
  }
  close $handle
  puts [exec cat $file]
}

# ---------------------------------------------------------------- clock slew
# Worst transition at the clock pins of registers, gates and macros at each
# corner, in ps, against the limit that sign-off applies at TT.
proc report_clock_slew {file corners limit} {
  set handle [open $file w]
  puts $handle [format "%-8s %7s %9s %7s  %s" corner pins worst_ps over worst_pin]
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    set worst 0.0
    set worst_pin ""
    set over  0
    set count 0
    foreach pin [sta::all_registers -clock_pins] {
      set vertex [lindex [$pin vertices] 0]
      set slew 0.0
      foreach edge {rise fall} {
        set slew [expr {max($slew, [$vertex slew_scenes_string $edge [list $scene] max 0 3])}]
      }
      incr count
      if {$slew > $limit} {
        incr over
      }
      if {$slew > $worst} {
        set worst     $slew
        set worst_pin [sta::get_full_name $pin]
      }
    }
    puts $handle [format "%-8s %7d %9.1f %7d  %s" $corner $count $worst $over $worst_pin]
  }
  close $handle
  puts [exec cat $file]
}
