# ============================================================================
# report.tcl
# Stage reports and checks shared by every level
# ============================================================================

# ---------------------------------------------------------------- constraints
# Every object that the SDC names must exist, so an empty match stops the
# read instead of leaving a warning in the log.
proc read_sdc_checked {file} {
  set getters {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach getter $getters {
    rename ::$getter ::unchecked_$getter
    proc ::$getter {args} [string map [list GETTER $getter] {
      set found [::unchecked_GETTER {*}$args]
      if {![llength $found] && "-quiet" ni $args} {
        error "GETTER $args matches nothing"
      }
      return $found
    }]
  }
  catch {read_sdc $file} message options
  foreach getter $getters {
    rename ::$getter {}
    rename ::unchecked_$getter ::$getter
  }
  return -options $options $message
}

# Endpoints that match a pattern in expected (for example the SI pins of
# scan flops before the chains are stitched) are allowed.
proc check_constraints {file {expected {}}} {
  check_setup -verbose > $file
  set handle [open $file]
  set lines [split [string trim [read $handle]] \n]
  close $handle
  set faults {}
  foreach line $lines {
    if {$line eq ""} continue
    if {[regexp {^\s} $line]} {
      set allowed 0
      foreach pattern $expected {
        if {[string match $pattern [string trim $line]]} {
          set allowed 1
        }
      }
      if {!$allowed} {
        lappend faults $line
      }
    } elseif {![regexp {unconstrained endpoints} $line]} {
      lappend faults $line
    }
  }
  if {[llength $faults]} {
    puts [join [lrange $faults 0 19] \n]
    error "check_setup is not clean, see $file"
  }
  puts "check_setup clean, [llength $lines] lines in $file"
}

# ---------------------------------------------------------------- cells
proc master_area {master} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

proc report_cell_summary {file title} {
  set block [ord::get_db_block]
  set kinds {total cells flops icgs macros buffers ties taps R L SL}
  foreach kind $kinds {
    set count($kind) 0
    set area($kind) 0.0
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set size [master_area $master]
    set found {total}
    if {[$master isBlock]} {
      lappend found macros
    } elseif {[string match TAPCELL* $name]} {
      lappend found taps
    } else {
      lappend found cells
      switch -glob -- $name {
        DFF* - SDF*       { lappend found flops }
        ICG*              { lappend found icgs }
        BUF* - INV* - HB* { lappend found buffers }
        TIE*              { lappend found ties }
      }
      if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
        lappend found $flavour
      }
    }
    foreach kind $found {
      incr count($kind)
      set area($kind) [expr {$area($kind) + $size}]
    }
  }

  set handle [open $file w]
  puts $handle "$title: cells of [$block getName]"
  puts $handle [format "%-10s %8s %12s" kind count area_um2]
  foreach kind $kinds {
    puts $handle [format "%-10s %8d %12.1f" $kind $count($kind) $area($kind)]
  }
  if {$count(cells) > 0} {
    puts $handle [format "%-10s %7.1f%%" slvt_share [expr {100.0 * $count(SL) / $count(cells)}]]
  }
  close $handle
  puts [exec cat $file]
}

# ---------------------------------------------------------------- timing
proc report_timing_summary {file} {
  set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set handle [open $file w]
  puts $handle [format "%-16s %10.1f ps" setup_wns [expr {min($wns, 0.0)}]]
  puts $handle [format "%-16s %10.1f ps" setup_tns $tns]
  puts $handle [format "%-16s %10.1f ps" setup_worst $wns]
  puts $handle [format "%-16s %10.1f ps" hold_worst $hold]
  close $handle
  report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout input_pins} \
    -digits 1 >> $file
  report_checks -path_delay min -group_path_count 3 -digits 1 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  puts [exec head -4 $file]
}

# ---------------------------------------------------------------- layout
# Rows matter beside a macro that shares them with cells (the SRAMs). A top
# places its banks on the pin track grid instead and passes rows 0.
proc check_macros {{rows 1}} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [expr {max(1, [[ord::get_db_tech] getManufacturingGrid])}]
  set row [lindex [$block getRows] 0]
  set row_y [lindex [$row getOrigin] 1]
  set row_height [[$row getSite] getHeight]
  set boxes {}
  set errors {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed]} {
      lappend errors "$name is not fixed"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      lappend errors "$name is off the manufacturing grid"
    }
    if {$rows && ([$box yMin] - $row_y) % $row_height} {
      lappend errors "$name is not aligned to the rows"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend errors "$name lies outside the core"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
          [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        lappend errors "$name overlaps $other"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {[llength $errors]} {
    error "illegal macros:\n[join $errors \n]"
  }
  puts "[expr {[llength $boxes] / 2}] macros legal"
}

# Until detailed placement the cells are off their rows, so the grid check
# then covers only fixed instances (macros and taps).
proc check_supplies {nets {placed 1}} {
  set block [ord::get_db_block]
  set loose {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ni $nets} {
        lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $loose]} {
    error "[llength $loose] supply pins unconnected, first [lrange $loose 0 9]"
  }
  foreach net $nets {
    if {$placed} {
      check_power_grid -net $net
    } else {
      check_power_grid -net $net -floorplanning
    }
  }
  puts "supplies connected: $nets"
}

# ---------------------------------------------------------------- picture
# The viewer draws only once its window exists, so the image is taken by a
# script that the GUI runs after it starts. Run under xvfb-run.
proc save_layout_picture {file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]
  set script [join [list \
    [list gui::set_display_controls "Nets/Power" visible false] \
    [list gui::set_display_controls "Nets/Ground" visible false] \
    [list gui::set_display_controls "Misc/Instances/Blockages" visible true] \
    [list gui::set_display_controls "Misc/Scale bar" visible true] \
    [list save_image -area $area -width 1200 $file] \
    exit] "\n"]
  gui::show $script false
}
