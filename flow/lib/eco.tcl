# ============================================================================
# eco.tcl
# Legalizing and rerouting an ECO on a routed database
# ============================================================================

# ---------------------------------------------------------------- cell snapshot
# Location and master of every instance before the edits.
proc eco_snapshot {} {
  set snapshot {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set snapshot [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $snapshot
}

proc eco_unchanged {snapshot inst} {
  set name [$inst getName]
  return [expr {[dict exists $snapshot $name] &&
                [dict get $snapshot $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]}]
}

# ---------------------------------------------------------------- legalization
# Unchanged cells are locked while the new buffers are legalized, so that
# only those buffers and resized cells move. A resized cell left locked
# would keep its overlap with its neighbours.
proc eco_legalize {snapshot} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[eco_unchanged $snapshot $inst] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# ---------------------------------------------------------------- touched nets
# Every net of a new, moved or resized cell loses its wires, so that the
# router draws it afresh. The count of nets is returned.
proc eco_release_nets {snapshot} {
  set touched {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[eco_unchanged $snapshot $inst]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    release_wire $net
  }
  puts "eco: [dict size $touched] nets to route again"
  return [dict size $touched]
}

# Every signal net loses its wires, and the router draws them all again on
# their guides.
proc eco_release_all {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    release_wire $net
    incr count
  }
  puts "eco: all $count signal nets to route again"
  return $count
}

# The signal nets named at the markers of a router report lose their
# wires, so that the next route draws them afresh.
proc eco_release_marker_nets {drc_file} {
  set block [ord::get_db_block]
  set handle [open $drc_file]
  set text [read $handle]
  close $handle
  set names {}
  foreach {- name} [regexp -all -inline {net:(\S+)} $text] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco: $drc_file names net $name, which the design lacks"
    }
    if {[$net getSigType] in {POWER GROUND} || $name in $names} continue
    release_wire $net
    lappend names $name
  }
  puts "eco: [llength $names] nets at the markers of $drc_file to route again: [join $names {, }]"
  return [llength $names]
}

proc release_wire {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# ---------------------------------------------------------------- detailed route
# The router can stop with DRT-1231 (a pin without an access point) on a
# net that the ECO did not touch. That net's wires are then removed too,
# and the route is run again.
proc eco_route_details {drc_file iterations {attempts 3}} {
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {route_details $drc_file $iterations} result options]
    set log [utl::teeStringEnd]
    if {!$failed} {
      return $result
    }
    set nets [access_fault_nets $log]
    if {$attempt >= $attempts || ![llength $nets]} {
      return -options $options $result
    }
    foreach net $nets {
      release_wire $net
    }
    puts "eco: DRT-1231 on [join [lmap net $nets {$net getName}] {, }], wires removed, routing again"
  }
}

# Nets named in the DRT-1231 lines of a router log, by net name or by an
# instance pin on the net.
proc access_fault_nets {log} {
  set block [ord::get_db_block]
  set nets {}
  foreach line [lsearch -all -inline [split $log \n] {*DRT-1231*}] {
    # The words are split on spaces, not read as a list, so that the
    # escaped brackets of a bus bit's instance name stay as the database
    # has them.
    foreach word [split [regsub -all {[(),;:'"]} $line { }] " "] {
      if {$word eq ""} continue
      set word [string trimright $word .]
      set net [$block findNet $word]
      if {$net eq "NULL" && [string first / $word] > 0} {
        set iterm [$block findITerm $word]
        if {$iterm ne "NULL"} {
          set net [$iterm getNet]
        }
      }
      if {$net ne "NULL" && $net ni $nets && [$net getSigType] ni {POWER GROUND}} {
        lappend nets $net
      }
    }
  }
  return $nets
}

# ---------------------------------------------------------------- reports
proc report_electrical {file} {
  report_check_types -max_slew -max_capacitance -violators > $file
  puts [exec cat $file]
}
