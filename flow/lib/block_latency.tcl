# ============================================================================
# block_latency.tcl
# Clock balance between a level and its hardened blocks
# ============================================================================

# ---------------------------------------------------------------- block views
# Mean arrival at a block's registers from its clock pin, in ps, as the
# session that wrote the block's view measured it beside the view. The
# block's port budgets count from that mean. The view's own clock tree path
# attributes fell 50 to 90 ps short of it on the bank, so they are not used.
proc view_insertion {lib_file pin} {
  set file [file rootname $lib_file].insertion
  if {![file exists $file]} {
    error "$lib_file has no insertion file $file"
  }
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {![regexp -line "^$pin\\s+(\\S+)\\s*\$" $text -> value] || ![string is double -strict $value]} {
    error "$file gives $pin no insertion"
  }
  return $value
}

# ---------------------------------------------------------------- balance
# Each block's registers see the edge at its clock pin's arrival plus the
# view's insertion. The offset is that sum less the mean arrival at the
# level's own registers of the same clock, so a positive offset clocks the
# block late. libs maps each corner to the block's view.
proc report_block_balance {file corners clock block_cell block_pin libs} {
  set handle [open $file w]
  puts $handle [format "%-8s %-12s %9s %9s %9s %9s" corner sink pin_ps inside_ps edge_ps offset_ps]
  set worst 0.0
  foreach corner $corners {
    set inside [view_insertion [dict get $libs $corner] $block_pin]
    set mean   [register_mean_arrival $clock $corner]
    set blocks {}
    dict for {pin found} [clock_pin_latencies $corner] {
      lassign $found cell latency
      if {$cell eq $block_cell} {
        lappend blocks $pin $latency
      }
    }
    if {![llength $blocks]} {
      error "no $block_cell clock pin is clocked at $corner"
    }
    puts $handle [format "%-8s %-12s %9s %9s %9.1f %9s" $corner registers - - $mean -]
    foreach {pin latency} $blocks {
      set edge   [expr {$latency + $inside}]
      set offset [expr {$edge - $mean}]
      if {abs($offset) > abs($worst)} {
        set worst $offset
      }
      puts $handle [format "%-8s %-12s %9.1f %9.1f %9.1f %9.1f" $corner [lindex [split $pin /] 0] \
        $latency $inside $edge $offset]
    }
  }
  close $handle
  puts [exec cat $file]
  return $worst
}

# ---------------------------------------------------------------- pin arrival
# Mean of the early and late arrival of the rising clock edge at any pin
# of the clock network at one corner, in ps.
proc clock_arrival {pin corner} {
  sta::worst_slack_cmd max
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
  if {![llength $arrivals]} {
    error "no clock arrives at [get_full_name $pin] at $corner"
  }
  return [sta::time_sta_ui [expr {([tcl::mathfunc::min {*}$arrivals] + [tcl::mathfunc::max {*}$arrivals]) / 2}]]
}

# Mean arrival at the registers of one clock at one corner, in ps.
proc register_mean_arrival {clock corner} {
  set own {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    dict set own [get_full_name $pin] 1
  }
  set registers {}
  dict for {pin found} [clock_pin_latencies $corner] {
    if {[dict exists $own $pin]} {
      lappend registers [lindex $found 1]
    }
  }
  return [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
}
