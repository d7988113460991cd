# ============================================================================
# feeds.tcl
# Bump feed points on the top's M9 straps
# ============================================================================

# Each rail is fed by bumps on a feed_pitch lattice, VDD and VSS offset by
# half a pitch in x and y about the die centre. A bump is a pad of
# feed_pad um, and every M9 strap of its rail under the pad takes a point
# each strap width along it. A bump whose centre lies outside the die is
# left out, and points outside the die or off a strap are not written.
proc feed_points {net_name} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set die    [$block getDieArea]
  set width  [expr {double([$die xMax]) / $dbu}]
  set height [expr {double([$die yMax]) / $dbu}]
  set pitch  $::feed_pitch
  set half   [expr {$::feed_pad / 2.0}]

  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $::feed_layer} continue
      lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}] \
        [expr {double([$box xMax] - [$box xMin]) / $dbu}]]
    }
  }
  if {![llength $straps]} {
    error "$net_name has no $::feed_layer straps"
  }

  set shift   [expr {$net_name eq "VDD" ? 0.5 : 0.0}]
  set x_first [expr {$width / 2.0 + ($shift - ceil($width / 2.0 / $pitch)) * $pitch}]
  set y_first [expr {$height / 2.0 + (0.5 - $shift - ceil($height / 2.0 / $pitch)) * $pitch}]
  set points {}
  set bumps  0
  for {set x_bump $x_first} {$x_bump < $width} {set x_bump [expr {$x_bump + $pitch}]} {
    if {$x_bump <= 0} continue
    for {set y_bump $y_first} {$y_bump < $height} {set y_bump [expr {$y_bump + $pitch}]} {
      if {$y_bump <= 0} continue
      incr bumps
      foreach strap $straps {
        lassign $strap x y_min y_max strap_width
        if {abs($x - $x_bump) > $half} continue
        set step [expr {$strap_width}]
        for {set y [expr {$y_bump - $half + $step / 2.0}]} {$y <= $y_bump + $half - $step / 2.0 + 1e-6} \
            {set y [expr {$y + $step}]} {
          if {$y - $step / 2.0 < max($y_min, 0.0) || $y + $step / 2.0 > min($y_max, $height)} continue
          lappend points [list $x $y]
        }
      }
    }
  }
  puts "$net_name: $bumps bumps, [llength $points] feed points"
  return $points
}
