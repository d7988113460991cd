# ============================================================================
# scan_stitch.tcl
# Stitch scan chains by location after placement
# ============================================================================

namespace eval scan {}

# ---------------------------------------------------------------- geometry
proc scan::centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Distance from the die edge that holds the port (depth) and position along
# that edge (lateral), so that a chain can leave and return to its ports.
proc scan::port_frame {bterm} {
  set die [[ord::get_db_block] getDieArea]
  lassign [scan::centre [$bterm getBBox]] x y
  set edges [list \
    west  [expr {$x - [$die xMin]}] \
    east  [expr {[$die xMax] - $x}] \
    south [expr {$y - [$die yMin]}] \
    north [expr {[$die yMax] - $y}]]
  set best west
  foreach {edge distance} $edges {
    if {$distance < [dict get $edges $best]} {
      set best $edge
    }
  }
  return $best
}

proc scan::depth_lateral {edge x y} {
  set die [[ord::get_db_block] getDieArea]
  switch $edge {
    west  { return [list [expr {$x - [$die xMin]}] $y] }
    east  { return [list [expr {[$die xMax] - $x}] $y] }
    south { return [list [expr {$y - [$die yMin]}] $x] }
    north { return [list [expr {[$die yMax] - $y}] $x] }
  }
}

# ---------------------------------------------------------------- clock domains
# The clock port that reaches a pin through buffers, inverters and gates.
proc scan::clock_root {iterm} {
  for {set step 0} {$step < 64} {incr step} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set next ""
    foreach pin {CLK A} {
      set candidate [[$driver getInst] findITerm $pin]
      if {$candidate ne "NULL"} {
        set next $candidate
        break
      }
    }
    if {$next eq ""} {
      return ""
    }
    set iterm $next
  }
  return ""
}

# ---------------------------------------------------------------- ordering
# One chain leaves its ports through the half of its band nearer scan_in and
# comes back through the other half. Each half is swept in columns of equal
# depth, alternating direction along the edge.
proc scan::sweep {items column ascending} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set width [expr {max(1, int($column * $dbu))}]
  set bins {}
  foreach item $items {
    lassign $item inst depth lateral
    dict lappend bins [expr {$depth / $width}] $item
  }
  set keys [lsort -integer [dict keys $bins]]
  if {!$ascending} {
    set keys [lreverse $keys]
  }
  set order {}
  set upward 1
  foreach key $keys {
    set sorted [lsort -integer -index 2 [dict get $bins $key]]
    if {!$upward} {
      set sorted [lreverse $sorted]
    }
    lappend order {*}$sorted
    set upward [expr {!$upward}]
  }
  return $order
}

proc scan::route {items in_lateral column} {
  set sorted [lsort -integer -index 2 $items]
  set half [expr {[llength $sorted] / 2}]
  set low [lrange $sorted 0 [expr {$half - 1}]]
  set high [lrange $sorted $half end]
  set middle [lindex $sorted $half 2]
  if {$in_lateral < $middle} {
    set outward $low
    set inward $high
  } else {
    set outward $high
    set inward $low
  }
  return [concat [scan::sweep $outward $column 1] [scan::sweep $inward $column 0]]
}

# ---------------------------------------------------------------- stitching
# chains: a dict from clock port to a list of {scan_in scan_out} port pairs.
# avoid_last: name patterns of synchroniser first stages. A chain must not
# end on one, because its output port would then be a second load of the
# first stage, which must feed its second stage alone.
proc scan::stitch {chains avoid_last column report} {
  set block [ord::get_db_block]
  set domains {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match SDF* [$master getName]]} continue
    set clock [scan::clock_root [$inst findITerm CLK]]
    if {$clock eq ""} {
      error "scan flop [$inst getName] has no clock port"
    }
    dict lappend domains $clock $inst
  }
  foreach clock [dict keys $domains] {
    if {![dict exists $chains $clock]} {
      error "no scan chain is given for clock $clock"
    }
  }

  set rows {}
  set lists {}
  set number 0
  dict for {clock pairs} $chains {
    if {![dict exists $domains $clock]} {
      error "clock $clock has scan chains but no scan flops"
    }
    set edge [scan::port_frame [$block findBTerm [lindex $pairs 0 0]]]
    set items {}
    foreach inst [dict get $domains $clock] {
      lassign [scan::centre [$inst getBBox]] x y
      lappend items [list $inst {*}[scan::depth_lateral $edge $x $y]]
    }

    # Bands of equal size along the port edge, one for each chain
    set items [lsort -integer -index 2 $items]
    set count [llength $pairs]
    set ranked {}
    foreach pair $pairs {
      lassign [scan::centre [[$block findBTerm [lindex $pair 0]] getBBox]] x y
      lappend ranked [list $pair [lindex [scan::depth_lateral $edge $x $y] 1]]
    }
    set ranked [lsort -integer -index 1 $ranked]
    for {set index 0} {$index < $count} {incr index} {
      set first [expr {$index * [llength $items] / $count}]
      set last [expr {($index + 1) * [llength $items] / $count - 1}]
      lassign [lindex $ranked $index] pair in_lateral
      set order [scan::route [lrange $items $first $last] $in_lateral $column]
      set order [lmap item $order {lindex $item 0}]

      set tail [llength $order]
      while {$tail > 0} {
        incr tail -1
        set name [[lindex $order $tail] getName]
        set avoided 0
        foreach pattern $avoid_last {
          if {[string match $pattern $name]} {
            set avoided 1
          }
        }
        if {!$avoided} break
      }
      set order [concat [lreplace $order $tail $tail] [list [lindex $order $tail]]]

      lassign $pair in_port out_port
      scan::connect_chain $order $in_port $out_port
      set flops [llength $order]
      set parity [expr {$flops % 2 ? "odd" : "even"}]
      if {![regexp {\[([0-9]+)\]$} $in_port -> chain]} {
        set chain [expr {$number + [lsearch -exact $pairs $pair]}]
      }
      lappend rows [list $chain $in_port $out_port $clock $flops $parity]
      lappend lists $chain [lmap inst $order {$inst getName}]
    }
    incr number [llength $pairs]
  }

  set handle [open $report w]
  puts $handle [format "%-8s %-12s %-12s %-8s %6s %s" chain scan_in scan_out clock flops inversion]
  foreach row [lsort -integer -index 0 $rows] {
    puts $handle [format "%-8s %-12s %-12s %-8s %6d %s" {*}$row]
  }
  puts $handle ""
  puts $handle "Each SDFH flop shifts its SI to QN inverted, so a chain of odd length"
  puts $handle "presents the complement of the bit shifted in at scan_in."
  foreach {chain names} [lsort -integer -stride 2 -index 0 $lists] {
    puts $handle ""
    puts $handle "chain $chain, scan_in side first"
    foreach name $names {
      puts $handle "  $name"
    }
  }
  close $handle
  puts [exec head -[expr {$number + 1}] $report]
}

proc scan::connect_chain {order in_port out_port} {
  set block [ord::get_db_block]
  set in_bterm [$block findBTerm $in_port]
  set out_bterm [$block findBTerm $out_port]
  if {$in_bterm eq "NULL" || $out_bterm eq "NULL"} {
    error "scan ports $in_port or $out_port not found"
  }
  set previous [$in_bterm getNet]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
      $output connect $previous
    }
  }

  # The RTL ties scan_out low, so that tie and its buffer are removed.
  set old [$out_bterm getNet]
  $out_bterm disconnect
  if {$old ne "NULL"} {
    scan::prune $old
  }
  $out_bterm connect $previous
}

# Removes a net that nothing reads, with the ties and buffers that drive it.
proc scan::prune {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  foreach inst $drivers {
    if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} {
      return
    }
  }
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      scan::prune $input
    }
  }
  odb::dbNet_destroy $net
}
