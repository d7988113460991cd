# ============================================================================
# pin_order.tcl
# Pin tables of both levels and the banks' spine order
# ============================================================================

# Run as: PIN_ACTION=write PIN_LEVEL=stlb_bank|stlb PIN_DB=... PIN_RUN=r07 PIN_TABLE=...
#         openroad -exit scripts/pin_order.tcl
#     or: PIN_ACTION=check PIN_DB=<top database> PIN_TABLE=<bank table> openroad -exit scripts/pin_order.tcl
# write: one row for each signal pin of the level's final database.
# check: every placed bank meets the spine in the bank table's order, at
# the table's heights and layers. Each miss prints one FAIL line.

set action   $::env(PIN_ACTION)
set database $::env(PIN_DB)
set table    $::env(PIN_TABLE)

read_db $database
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

proc base_name {name} {
  return [regsub {\[[0-9]+\]$} $name ""]
}

# ---------------------------------------------------------------- pin shapes
# Centre and layer of a pin's shape. Every signal pin of both levels has
# exactly one shape.
proc pin_shape {boxes} {
  if {[llength $boxes] != 1} {
    error "a pin has [llength $boxes] shapes"
  }
  set box [lindex $boxes 0]
  return [list [[$box getTechLayer] getName] \
    [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc bterm_shape {bterm} {
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  return [pin_shape $boxes]
}

proc edge_of {x y box} {
  set distances [list \
    west  [expr {abs($x - [$box xMin])}] east  [expr {abs($x - [$box xMax])}] \
    south [expr {abs($y - [$box yMin])}] north [expr {abs($y - [$box yMax])}]]
  set best ""
  foreach {edge distance} $distances {
    if {$best eq "" || $distance < $nearest} {
      set best    $edge
      set nearest $distance
    }
  }
  return $best
}

# ---------------------------------------------------------------- settings
proc level_settings {level names} {
  set reader [interp create]
  $reader eval [list source flow/$level/setup.tcl]
  set values [lmap name $names {$reader eval [list set $name]}]
  interp delete $reader
  return $values
}

if {$action eq "write"} {
  set level $::env(PIN_LEVEL)
  set run   $::env(PIN_RUN)
  if {[$block getName] ne $level} {
    error "$database holds [$block getName], not $level"
  }
  set die [$block getDieArea]

  # -------------------------------------------------------------- groups
  # The bank lists port names by group, the top port patterns by edge.
  set group_of {}
  if {$level eq "stlb_bank"} {
    lassign [level_settings stlb_bank pin_groups] pin_groups
    foreach {group names} $pin_groups {
      foreach name $names {
        dict set group_of $name $group
      }
    }
  } else {
    lassign [level_settings stlb {north_pins south_pins}] north_pins south_pins
    set patterns [concat $north_pins $south_pins]
  }

  # -------------------------------------------------------------- rows
  set rows {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    lassign [bterm_shape $bterm] layer x y
    if {$level eq "stlb_bank"} {
      set group [dict get $group_of [base_name $name]]
    } else {
      set group ""
      foreach {candidate span globs} $patterns {
        foreach glob $globs {
          if {$group eq "" && [string match $glob $name]} {
            set group $candidate
          }
        }
      }
      if {$group eq ""} {
        error "$name is in no pin group"
      }
    }
    lappend rows [list $name $group [edge_of $x $y $die] $layer $x $y [string tolower [$bterm getIoType]]]
  }

  # The bank's rows run north to south along its spine edge, the top's
  # west to east along each edge.
  if {$level eq "stlb_bank"} {
    set rows [lsort -integer -decreasing -index 5 $rows]
  } else {
    set rows [lsort -integer -index 4 $rows]
    set rows [lsort -dictionary -index 2 $rows]
  }

  set handle [open $table w]
  puts $handle "# written by scripts/pin_order.tcl from $database of run $run"
  if {$level eq "stlb_bank"} {
    puts $handle "order,pin,group,edge,layer,x_um,y_um,direction"
    set order 0
    foreach row $rows {
      lassign $row name group edge layer x y direction
      puts $handle [join [list [incr order] $name $group $edge $layer [um $x] [um $y] $direction] ,]
    }
  } else {
    puts $handle "pin,group,edge,layer,x_um,y_um,direction"
    foreach row $rows {
      lassign $row name group edge layer x y direction
      puts $handle [join [list $name $group $edge $layer [um $x] [um $y] $direction] ,]
    }
  }
  close $handle
  puts "wrote $table: [llength $rows] pins of $level"
  exit 0
}

# ---------------------------------------------------------------- check
set failures 0
proc verdict {item passed text} {
  if {!$passed} {
    incr ::failures
  }
  puts [format "%-5s %-22s %s" [expr {$passed ? "ok:" : "FAIL:"}] $item $text]
}

# The bank table, north to south.
set handle [open $table]
set expected {}
foreach line [split [read $handle] \n] {
  if {$line eq "" || [string match "#*" $line] || [string match "order,*" $line]} continue
  lassign [split $line ,] order name group edge layer x y
  lappend expected [list $name $layer $y]
}
close $handle
verdict table [expr {[llength $expected] > 0}] "[llength $expected] bank pins in $table"

lassign [level_settings stlb bank_instances] bank_instances
set heights {}
dict for {name place} $bank_instances {
  lassign $place column row orient
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    verdict $name 0 "no such instance in $database"
    continue
  }
  verdict $name/orient [expr {[$inst getOrient] eq $orient}] "[$inst getOrient], planned $orient"

  # Pins face the spine: the east edge of a west bank, the west edge of an
  # east bank.
  set box    [$inst getBBox]
  set spine  [expr {$column eq "west" ? [$box xMax] : [$box xMin]}]
  set placed {}
  set off_edge {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        lappend shapes $geometry
      }
    }
    set layer [[[lindex $shapes 0] getTechLayer] getName]
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {abs($x - $spine) > [$pin_box dx]} {
      lappend off_edge [$mterm getName]
    }
    lappend placed [list [$mterm getName] $layer [um [expr {$y - [$box yMin]}]] $y]
  }
  verdict $name/edge [expr {![llength $off_edge]}] \
    "[expr {[llength $placed] - [llength $off_edge]}] of [llength $placed] pins on the spine edge[expr {[llength $off_edge] ? ", off it: [lrange $off_edge 0 4]" : ""}]"

  # Order north to south, then height and layer against the table.
  set placed [lsort -integer -decreasing -index 3 $placed]
  set first_miss ""
  set misses 0
  foreach want $expected have $placed {
    if {[lrange $have 0 2] ne $want} {
      incr misses
      if {$first_miss eq ""} {
        set first_miss "table [join $want /], placed [join [lrange $have 0 2] /]"
      }
    }
  }
  verdict $name/order [expr {!$misses}] \
    [expr {$misses ? "$misses of [llength $expected] positions differ, first: $first_miss" \
                   : "[llength $placed] pins in the table's order, heights and layers"}]
  dict lappend heights $row [list $name [lmap pin $placed {list [lindex $pin 0] [lindex $pin 3]}]]
}

# An R0 and an MY bank of one row meet the spine at the same heights.
dict for {row pair} $heights {
  lassign $pair first second
  verdict $row/pair [expr {[lindex $first 1] eq [lindex $second 1]}] \
    "[lindex $first 0] and [lindex $second 0] [expr {[lindex $first 1] eq [lindex $second 1] ? "share" : "differ in"} ] pin names and heights"
}

if {$failures} {
  puts "PIN ORDER CHECK FAIL: $failures misses"
  exit 1
}
puts "PIN ORDER CHECK PASS"
