# ============================================================================
# held_wires.tcl
# Holding the upper layers of untouched nets through an ECO route
# ============================================================================

# ---------------------------------------------------------------- held wires
# The router repairs around new wires and may redraw nets that the ECO did
# not touch, a clock net's via among them. Where an ECO may change only the
# lower layers, the upper layers of every untouched net are held: a copy of
# each such wire is kept aside (detached, so the router does not see it),
# and after the route a net whose wire changed on those layers gets its
# copy back, unless the router's checker then finds more markers around it
# than with the router's wire, which then stays.

# The shapes of a wire on the given routing layers and the vias up to them,
# in the order of the wire's encoding.
proc eco_high_shapes {wire levels} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set found {}
  set layer ""
  set point {}
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION ||
        $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
      set layer [[$decoder getLayer] getName]
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
      set via    [$decoder getTechVia]
      set bottom [[$via getBottomLayer] getName]
      set top    [[$via getTopLayer] getName]
      if {$top in $levels} {
        lappend found [list via [$via getName] $point]
      }
      set layer [expr {$layer eq $bottom ? $top : $bottom}]
    } elseif {$op == $odb::dbWireDecoder_VIA} {
      lappend found [list block_via [[$decoder getVia] getName] $point]
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [expr {$op == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}]
      if {$layer in $levels} {
        lappend found [list $layer $point]
      }
    }
  }
  return $found
}

# A detached copy of a net's wire.
proc eco_wire_copy {net} {
  set holder [odb::dbNet_create [ord::get_db_block] eco_held_wire]
  set copy [odb::dbWire_create $holder]
  $copy append [$net getWire]
  $copy detach
  odb::dbNet_destroy $holder
  return $copy
}

# {net {shapes copy}} for every signal net outside touched with a wire,
# shapes being those on the given layers. Nets without such shapes are held
# too, since the router may lift an untouched net onto those layers (run
# r15: three new VIA67s on untouched nets).
proc eco_hold_wires {touched levels} {
  set held {}
  set high 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [dict exists $touched [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set shapes [eco_high_shapes $wire $levels]
    if {[llength $shapes]} {
      incr high
    }
    dict set held [$net getName] [list $shapes [eco_wire_copy $net]]
  }
  puts "eco: [dict size $held] untouched nets held, $high of them with wires on [join $levels {, }]"
  return $held
}

# A detached copy is dropped with a holder net, since odb warns when a
# wire without a net is destroyed.
proc eco_drop_copy {copy} {
  set holder [odb::dbNet_create [ord::get_db_block] eco_held_wire]
  $copy attach $holder
  odb::dbNet_destroy $holder
}

proc eco_put_wire {net copy} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  $copy attach $net
}

# Markers of the router's checker in the box of the given shapes, widened
# by 2 um (database units).
proc eco_markers_around {shapes file} {
  set xs [lmap shape $shapes {lindex $shape end 0}]
  set ys [lmap shape $shapes {lindex $shape end 1}]
  set margin [expr {2 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  drt::check_drc -box [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
                            [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]] \
    -output_file $file
  return [count_markers $file]
}

# Puts the held wires back where the route changed them on the held
# layers; writes a line for each changed net to report and returns the
# names of those whose router wire stayed.
proc eco_restore_wires {held levels report} {
  set block [ord::get_db_block]
  set handle [open $report w]
  puts $handle [format "%-44s %-10s %s" net outcome "markers around it, router's wire and held wire"]
  set kept {}
  set restored 0
  dict for {name entry} $held {
    lassign $entry shapes copy
    set net [$block findNet $name]
    if {[eco_high_shapes [$net getWire] $levels] eq $shapes} {
      eco_drop_copy $copy
      continue
    }
    set check  [file rootname $report]_check.rpt
    set around [concat $shapes [eco_high_shapes [$net getWire] $levels]]
    set before [eco_markers_around $around $check]
    set routed [eco_wire_copy $net]
    eco_put_wire $net $copy
    set after  [eco_markers_around $around $check]
    if {$after > $before} {
      eco_put_wire $net $routed
      lappend kept $name
      set outcome kept
    } else {
      eco_drop_copy $routed
      incr restored
      set outcome restored
    }
    puts $handle [format "%-44s %-10s %d, %d" $name $outcome $before $after]
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [dict exists $held [$net getName]] || [$net getWire] eq "NULL"} continue
    if {[llength [eco_high_shapes [$net getWire] $levels]]} {
      puts $handle [format "%-44s %-10s %s" [$net getName] touched "the ECO's own net, on the held layers"]
      lappend kept [$net getName]
    }
  }
  close $handle
  puts "eco: $restored held wires put back, [llength $kept] router's wires kept, see $report"
  return $kept
}
