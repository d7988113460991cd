# ============================================================================
# clock_tree.tcl
# Walking and editing a built clock tree
# ============================================================================

# ---------------------------------------------------------------- tree structure
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# The input net of the buffer that drives a net.
proc net_above {net} {
  set driver [driver_of $net]
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    error "[$net getName] is not driven by a clock buffer"
  }
  return [[$driver findITerm A] getNet]
}

# A buffer is on the ungated tree when only buffers lie between it and the
# root net.
proc ungated {inst root} {
  while {1} {
    set net [[$inst findITerm A] getNet]
    if {$net eq $root} {
      return 1
    }
    set driver [driver_of $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set inst $driver
  }
}

proc drives_flops {net} {
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
      return 1
    }
  }
  return 0
}

# ---------------------------------------------------------------- geometry
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc nearest_instance {insts point} {
  lassign $point x y
  set nearest ""
  foreach inst $insts {
    lassign [$inst getLocation] inst_x inst_y
    set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $inst
      set best    $distance
    }
  }
  return $nearest
}

# ---------------------------------------------------------------- far sinks
# Sinks of a clock net (register, gate and macro buffer inputs) that lie
# farther than radius from its buffer are moved to copies of that buffer,
# one for each group of them, driven from the same net. The copies stay at
# the buffer's depth, so the sinks keep their latency and get a short wire.
set clock_copies 0

proc split_far_sinks {net radius prefix} {
  set block  [ord::get_db_block]
  set driver [driver_of $net]
  lassign [pin_centre [$driver findITerm Y]] driver_x driver_y
  set far {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || ![clock_sink $iterm]} continue
    lassign [pin_centre $iterm] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $radius} {
      lappend far [list $iterm $x $y]
    }
  }
  set copies 0
  while {[llength $far]} {
    lassign [lindex $far 0] first first_x first_y
    set group {}
    set rest  {}
    foreach sink $far {
      lassign $sink iterm x y
      if {abs($x - $first_x) + abs($y - $first_y) <= $radius} {
        lappend group $sink
      } else {
        lappend rest $sink
      }
    }
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      set sum_x [expr {$sum_x + [lindex $sink 1]}]
      set sum_y [expr {$sum_y + [lindex $sink 2]}]
    }
    set name   ${prefix}_[incr ::clock_copies]
    set copy   [odb::dbInst_create $block [$driver getMaster] $name]
    set output [odb::dbNet_create $block ${name}_clk]
    $output setSigType CLOCK
    [$copy findITerm A] connect [[$driver findITerm A] getNet]
    [$copy findITerm Y] connect $output
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $output
    }
    $copy setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $copy setPlacementStatus PLACED
    incr copies
    set far $rest
  }
  return $copies
}

proc clock_sink {iterm} {
  set master [[$iterm getInst] getMaster]
  if {[$master isSequential] && ![$master isBlock]} {
    return 1
  }
  return [string match clkbuf_sram_* [[$iterm getInst] getName]]
}
