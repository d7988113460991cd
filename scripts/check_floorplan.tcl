# ============================================================================
# check_floorplan.tcl
# Floorplan and scan targets of a placed level
# ============================================================================

# Run as: CHECK_LEVEL=stlb_bank|stlb CHECK_DB=placed.odb
#   [CHECK_FLOORPLAN_DB=2_floorplan.odb] [CHECK_SETUP_OVERRIDE=file.tcl]
#   openroad -no_init -exit scripts/check_floorplan.tcl
# Each miss prints one FAIL line, and any miss or error exits with 1.

# ---------------------------------------------------------------- targets
set bank_cell          stlb_bank
set bank_utilization   0.53
set utilization_band   0.03
set bank_top_layer     6
set bank_pin_layers    {M4 M6}
set bank_channel       16.0
set top_signal_layer   7
set top_supply_layers  {M8 M9}
set top_channel_max    12.0
set bank_chains        2
set top_chains         10
set sync_first_stage   {*u_sync.stage1*}

# The south edge of the spine holds 558 pins at one pin every two tracks
# of M5 and M7, which needs 30.6 um.
set top_spine_least    30.6

# Room for about five hold buffers on each macro input, counted in the
# smallest buffer that repair uses
set hold_buffers       5
set hold_buffer_cell   BUFx2_ASAP7_75t_R

# Spare clusters of each level, the cells of one cluster by kind and
# master, the top's clusters whose second flop is on ring_clk, and the
# distance from every logic cell to a spare of each kind, centre to
# centre and in x plus y.
set bank_spare_clusters 28
set top_spare_clusters  16
set top_ring_clusters   {c00 c01}
set spare_mix {
  tie   TIELOx1  1
  flop  SDFHx1   2
  nand2 NAND2x1  3
  nor2  NOR2x1   3
  inv   INVx1    4
  xor2  XOR2x1   1
  aoi21 AOI21x1  1
  oai21 OAI21x1  1
  buf   BUFx2    1
}
set spare_reach         30.0
set spare_tie_reach     10.0

# ---------------------------------------------------------------- tolerances
# A bank may stand a row and a grid step in from its die corner, and the
# pin field may be off centre by the rounding of its slots to the track
# lattice. Macro pins lie within half a micron of their edge, and a pin
# edge reserve starts after the row halo and any tap clipped from it.
set corner_tolerance   1.0
set centre_tolerance   1.0
set pin_field_edge     0.5
set reserve_reach      1.5

# Banks by index, and the corner and orientation of each
set bank_places {
  u_bank_nw {0 west north R0}
  u_bank_ne {1 east north MY}
  u_bank_sw {2 west south R0}
  u_bank_se {3 east south MY}
}

# Top ports by the edge of the spine that holds them
set top_pin_sides {
  north {itlb_* dtlb_* l2_fill_out_*}
  south {walk_fill_* tlbi_* ring_* scan_* clk rst_n l2_fill_in_*}
}

# ---------------------------------------------------------------- results
set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL: $message"
}

proc pass {message} {
  puts "ok:   $message"
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc um {value} {
  return [format %.3f [microns $value]]
}

proc layer_number {layer} {
  if {![regexp {^M([0-9]+)$} $layer -> number]} {
    error "layer $layer is not a metal layer"
  }
  return $number
}

# Highest metal of a layer setting such as M2-M6 or {M5 M7}
proc top_metal {setting} {
  set highest 0
  foreach layer [regsub -all -- {-} $setting " "] {
    set highest [expr {max($highest, [layer_number $layer])}]
  }
  return $highest
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc box_list {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc is_signal {object} {
  return [expr {[$object getSigType] ni {POWER GROUND}}]
}

# ---------------------------------------------------------------- flow settings
# The level's setup is read in an interpreter of its own, with the override
# of a bad input sourced after it.
proc read_setup {level override} {
  set reader [interp create]
  $reader eval [list source flow/$level/setup.tcl]
  if {$override ne ""} {
    $reader eval [list source $override]
  }
  return $reader
}

proc setting {name} {
  if {![$::setup eval [list info exists $name]]} {
    fail "flow/$::level/setup.tcl sets no $name"
    return ""
  }
  return [$::setup eval [list set $name]]
}

# Routing layers as the flow's scripts pass them, with the setup's
# variables substituted.
proc routing_settings {level} {
  set found {}
  foreach file [lsort [glob -nocomplain flow/$level/*.tcl]] {
    set handle [open $file]
    set lines [split [read $handle] \n]
    close $handle
    set number 0
    foreach line $lines {
      incr number
      if {[regexp {^\s*set_flow_rc\s+(.+)$} $line -> arguments]} {
        set values [$::setup eval [list subst $arguments]]
        lappend found "$file:$number signal" [lindex $values 0] "$file:$number clock" [lindex $values 1]
      } elseif {[regexp {^\s*set_routing_layers\s+(.+)$} $line -> arguments]} {
        set values [$::setup eval [list subst $arguments]]
        foreach {option value} $values {
          lappend found "$file:$number $option" $value
        }
      }
    }
  }
  return $found
}

proc check_layer_settings {level limit extra} {
  set settings [routing_settings $level]
  foreach name $extra {
    set value [setting $name]
    if {$value ne ""} {
      lappend settings "setup $name" $value
    }
  }
  if {![llength $settings]} {
    fail "no routing layer setting found in flow/$level"
    return
  }
  foreach {origin value} $settings {
    if {[catch {top_metal $value} highest]} {
      fail "$origin: $highest"
    } elseif {$highest > $limit} {
      fail "$origin routes on $value, above M$limit"
    } else {
      pass "$origin: $value"
    }
  }
}

# ---------------------------------------------------------------- netlist tracing
proc is_buffer {master} {
  return [regexp {^(BUF|INV|HB)} [$master getName]]
}

proc is_inverter {master} {
  return [string match INV* [$master getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Scan inputs, bank scan pins and output ports that a net reaches through
# buffers and inverters, each as {kind object inversions}.
proc scan_loads {net} {
  set found {}
  set pending [list $net 0]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending current inversions]
    if {$current eq "NULL" || [dict exists $seen $current]} continue
    dict set seen $current 1
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port $bterm $inversions]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock]} {
        if {[string match scan_in* $pin]} {
          lappend found [list bank $iterm $inversions]
        }
      } elseif {[string match SDF* [$master getName]]} {
        if {$pin eq "SI"} {
          lappend found [list flop $inst $inversions]
        }
      } elseif {[is_buffer $master]} {
        lappend pending [output_net $inst] [expr {$inversions + [is_inverter $master]}]
      }
    }
  }
  return $found
}

# The input port that drives a clock pin through buffers and clock gates
proc clock_root {iterm} {
  for {set step 0} {$step < 64} {incr step} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    if {[dict exists $::clock_roots $net]} {
      return [dict get $::clock_roots $net]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        dict set ::clock_roots $net [$bterm getName]
        return [$bterm getName]
      }
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [$driver getMaster]
    set next ""
    if {[string match ICG* [$master getName]]} {
      set next [$driver findITerm CLK]
    } elseif {[is_buffer $master]} {
      foreach other [$driver getITerms] {
        if {[$other isInputSignal]} {
          set next $other
        }
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      return ""
    }
    set iterm $next
  }
  return ""
}

# Follows a chain of scan flops from a scan input port to the output port
# that ends it. Returns {flops inversions end} or fails with the break.
proc trace_chain {label in_port out_port} {
  set block [ord::get_db_block]
  set in_bterm [$block findBTerm $in_port]
  if {$in_bterm eq "NULL"} {
    fail "$label: no port $in_port"
    return ""
  }
  set net [$in_bterm getNet]
  set flops {}
  set inversions 0
  set limit [expr {[dict size $::scan_flops] + 2}]
  while {[llength $flops] < $limit} {
    set loads [scan_loads $net]
    set next [lsearch -all -inline -index 0 $loads flop]
    set ports {}
    foreach load [lsearch -all -inline -index 0 $loads port] {
      if {[string match scan_out* [[lindex $load 1] getName]]} {
        lappend ports $load
      }
    }
    set banks [lsearch -all -inline -index 0 $loads bank]
    set after [expr {[llength $flops] ? "after [[lindex $flops end] getName]" : "at $in_port"}]
    if {[llength $next] + [llength $banks] > 1 || ([llength $next] && [llength $ports])} {
      fail "$label: the chain forks $after"
      return ""
    }
    if {[llength $next] == 1} {
      lassign [lindex $next 0] kind inst step
      if {[dict exists $::chained $inst]} {
        fail "$label: [$inst getName] is reached twice"
        return ""
      }
      dict set ::chained $inst $label
      lappend flops $inst
      incr inversions [expr {$step + 1}]
      set net [[$inst findITerm QN] getNet]
      continue
    }
    if {[llength $banks]} {
      return [list $flops $inversions [lindex $banks 0 1]]
    }
    if {[llength $ports] == 1 && [[lindex $ports 0 1] getName] eq $out_port} {
      incr inversions [lindex $ports 0 2]
      return [list $flops $inversions $out_port]
    }
    set reached [lmap port $ports {[lindex $port 1] getName}]
    fail "$label: the chain breaks $after (reaches [expr {[llength $reached] ? $reached : {nothing}}], not $out_port)"
    return ""
  }
  fail "$label: the chain from $in_port does not end"
  return ""
}

proc check_chain_flops {label flops clock} {
  set roots {}
  foreach inst $flops {
    dict lappend roots [clock_root [$inst findITerm CLK]] [$inst getName]
  }
  if {[dict size $roots] != 1} {
    set summary [lmap {root names} $roots {format "%s (%d flops)" [expr {$root eq "" ? "no clock port" : $root}] [llength $names]}]
    fail "$label: flops of more than one clock: [join $summary {, }]"
  } elseif {[lindex [dict keys $roots] 0] ne $clock} {
    fail "$label: flops are clocked by [lindex [dict keys $roots] 0], planned $clock"
  }
  if {[llength $flops] && [string match $::sync_first_stage [[lindex $flops end] getName]]} {
    fail "$label: the chain ends on synchronizer first stage [[lindex $flops end] getName]"
  }
}

# Every flop is a scan flop, and every scan flop is on a chain.
proc collect_flops {} {
  set ::scan_flops {}
  set ::chained {}
  set ::clock_roots {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} continue
    set name [$master getName]
    if {[string match ICG* $name]} continue
    if {[string match spare_* [$inst getName]]} continue
    if {[string match SDF* $name]} {
      dict set ::scan_flops $inst 1
    } else {
      fail "[$inst getName] is a $name, not a scan flop"
    }
  }
}

proc check_all_chained {} {
  set loose {}
  dict for {inst unused} $::scan_flops {
    if {![dict exists $::chained $inst]} {
      lappend loose [$inst getName]
    }
  }
  if {[llength $loose]} {
    fail "[llength $loose] scan flops are on no chain, first [lrange $loose 0 4]"
  } else {
    pass "all [dict size $::scan_flops] scan flops are on a chain"
  }
}

proc port_count {pattern} {
  set count 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      incr count
    }
  }
  return $count
}

# ---------------------------------------------------------------- bank macros
proc check_bank_macros {block} {
  set ways [setting ways]
  set core [box_list [$block getCoreArea]]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  if {$ways eq "" || [llength $macros] != 2 * $ways} {
    fail "[llength $macros] macros, planned 2 x $ways"
  } else {
    pass "[llength $macros] macros for $ways ways"
  }

  # Planned columns west to east: west tags, west data, east tags, east data.
  # A column stands where most of its macros stand.
  set half [expr {($ways + 1) / 2}]
  set planned {}
  set members {}
  foreach inst $macros {
    set name [$inst getName]
    if {![regexp {(tag|data)} $name -> kind] || ![regexp {\[([0-9]+)\\?\]} $name -> way]} {
      fail "macro $name is neither the tag nor the data macro of a way"
      continue
    }
    if {[dict exists $planned $kind $way]} {
      fail "two $kind macros for way $way"
    }
    dict set planned $kind $way $inst
    set column [expr {($way < $half ? 0 : 2) + ($kind eq "data")}]
    set orient [expr {$kind eq "tag" ? "MY" : "R0"}]
    set side   [expr {$kind eq "tag" ? "east" : "west"}]
    if {[$inst getOrient] ne $orient} {
      fail "$name has orientation [$inst getOrient], planned $orient"
    }
    dict set ::macro_plan $inst [list $kind $way $column $orient $side]
    dict lappend members $column $inst
  }
  set columns {}
  for {set column 0} {$column < 4} {incr column} {
    if {![dict exists $members $column]} {
      fail "column $column holds no macro"
      lappend columns ""
      continue
    }
    set votes {}
    foreach inst [dict get $members $column] {
      dict incr votes [[$inst getBBox] xMin]
    }
    set x [lindex [lsort -integer -index 1 -decreasing [lmap {x count} $votes {list $x $count}]] 0 0]
    lappend columns $x
    foreach inst [dict get $members $column] {
      if {[[$inst getBBox] xMin] != $x} {
        fail "[$inst getName] stands at x = [um [[$inst getBBox] xMin]] um, off its column $column at x = [um $x] um"
      }
    }
  }
  if {"" ni $columns && $columns ne [lsort -integer -unique $columns]} {
    fail "macro columns at x = [lmap x $columns {um $x}] um are not in their planned order west to east"
  }

  # Inside the core and apart
  set boxes {}
  foreach inst $macros {
    set box [box_list [$inst getBBox]]
    lassign $box x0 y0 x1 y1
    lassign $core c0 d0 c1 d1
    if {$x0 < $c0 || $y0 < $d0 || $x1 > $c1 || $y1 > $d1} {
      fail "[$inst getName] lies outside the core"
    }
    foreach {other other_box} $boxes {
      if {[overlaps $box $other_box]} {
        fail "[$inst getName] overlaps [$other getName]"
      }
    }
    lappend boxes $inst $box
  }

  # Pin edge of each macro, and the channel in front of it
  set channels {}
  foreach inst $macros {
    if {![dict exists $::macro_plan $inst]} continue
    lassign [dict get $::macro_plan $inst] kind way column orient side
    lassign [box_list [$inst getBBox]] x0 y0 x1 y1
    set pin_x0 $x1
    set pin_x1 $x0
    foreach iterm [$inst getITerms] {
      if {![is_signal [$iterm getMTerm]]} continue
      set box [$iterm getBBox]
      set pin_x0 [expr {min($pin_x0, [$box xMin])}]
      set pin_x1 [expr {max($pin_x1, [$box xMax])}]
    }
    set reach [expr {round($::pin_field_edge * $::dbu)}]
    if {$pin_x1 - $x0 <= $reach} {
      set pin_side west
    } elseif {$x1 - $pin_x0 <= $reach} {
      set pin_side east
    } else {
      set pin_side none
    }
    if {$pin_side ne $side} {
      fail "[$inst getName] has its pins on the [expr {$pin_side eq "none" ? "whole width" : "$pin_side edge"}], planned the $side edge"
      continue
    }
    set clear [expr {$side eq "west" ? $x0 - [lindex $core 0] : [lindex $core 2] - $x1}]
    foreach {other box} $boxes {
      if {$other eq $inst} continue
      lassign $box b0 c0 b1 c1
      if {$c0 >= $y1 || $c1 <= $y0} continue
      if {$side eq "west" && $b1 <= $x0} {
        set clear [expr {min($clear, $x0 - $b1)}]
      } elseif {$side eq "east" && $b0 >= $x1} {
        set clear [expr {min($clear, $b0 - $x1)}]
      }
    }
    if {[microns $clear] < $::bank_channel - 1e-6} {
      fail "[$inst getName] faces [um $clear] um of channel, less than $::bank_channel um"
    }
    dict set channels [um $clear] 1
  }
  pass "macro columns at x = [lmap x $columns {um $x}] um, pin edges face channels of [dict keys $channels] um"
}

# ---------------------------------------------------------------- bank keep-outs
# Rows stay a halo away from every macro, and a placement blockage in front
# of each pin edge keeps room for the hold buffers of the macro inputs.
proc check_bank_keepouts {block} {
  set halo [setting macro_row_halo]
  if {$halo eq "" || $halo <= 0} {
    fail "the macro row halo is '$halo'"
    return
  }
  set reach [expr {round($halo * $::dbu)}]
  set rows [lmap row [$block getRows] {box_list [$row getBBox]}]
  set buffer [[ord::get_db] findMaster $::hold_buffer_cell]
  set buffer_area [expr {[microns [$buffer getWidth]] * [microns [$buffer getHeight]]}]
  set blockages [lmap blockage [$block getBlockages] {box_list [$blockage getBBox]}]
  set reserves {}
  set least ""
  dict for {inst plan} $::macro_plan {
    lassign $plan kind way column orient side
    lassign [box_list [$inst getBBox]] x0 y0 x1 y1
    set grown [list [expr {$x0 - $reach + 1}] [expr {$y0 - $reach + 1}] [expr {$x1 + $reach - 1}] [expr {$y1 + $reach - 1}]]
    foreach row $rows {
      if {[overlaps $row $grown]} {
        fail "a row comes within $halo um of [$inst getName]"
        break
      }
    }

    set inputs 0
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[is_signal $mterm] && [$mterm getIoType] eq "INPUT"} {
        incr inputs
      }
    }
    set area 0.0
    set front [expr {$side eq "west" ? $x0 : $x1}]
    foreach box $blockages {
      lassign $box b0 c0 b1 c1
      if {$c1 <= $y0 || $c0 >= $y1} continue
      set gap [expr {$side eq "west" ? $front - $b1 : $b0 - $front}]
      if {$gap < 0 || [microns $gap] > $::reserve_reach} continue
      set height [expr {min($c1, $y1) - max($c0, $y0)}]
      set area [expr {$area + [microns [expr {$b1 - $b0}]] * [microns $height]}]
      lappend reserves $box
    }
    set needed [expr {$::hold_buffers * $inputs * $buffer_area}]
    if {$area < $needed} {
      fail "[$inst getName] has [format %.1f $area] um2 of blockage at its pin edge, less than [format %.1f $needed] um2 for $::hold_buffers buffers on each of $inputs inputs"
    }
    if {$least eq "" || $area < $least} {
      set least $area
    }
  }

  set intruders {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    set box [box_list [$inst getBBox]]
    foreach reserve $reserves {
      if {[overlaps $box $reserve]} {
        lappend intruders [$inst getName]
        break
      }
    }
  }
  if {[llength $intruders]} {
    fail "[llength $intruders] cells sit in the hold reserves, first [lrange $intruders 0 4]"
  }
  pass "row halo $halo um, least pin-edge reserve [format %.1f $least] um2, [llength $intruders] cells inside"
}

# ---------------------------------------------------------------- bank utilization
proc check_bank_utilization {file} {
  if {$file eq "" || ![file exists $file]} {
    fail "no floorplan database '$file' for the starting utilization"
    return
  }
  set database [odb::dbDatabase_create]
  odb::read_db $database $file
  set block [[$database getChip] getBlock]
  set unit [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match TAPCELL* [$master getName]]} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set core [$block getCoreArea]
  set share [expr {$area / (double([$core dx]) * [$core dy])}]
  odb::dbDatabase_destroy $database
  set low [expr {$::bank_utilization - $::utilization_band}]
  set high [expr {$::bank_utilization + $::utilization_band}]
  set figure [format %.1f [expr {100 * $share}]]
  if {$share < $low - 1e-9 || $share > $high + 1e-9} {
    fail "starting utilization $figure% is outside [format %.1f [expr {100 * $low}]] to [format %.1f [expr {100 * $high}]]%"
  } else {
    pass "starting utilization $figure% of the core in [file tail $file]"
  }
  set planned [setting utilization]
  if {$planned ne "" && ($planned < $low - 1e-9 || $planned > $high + 1e-9)} {
    fail "the flow's utilization setting $planned is outside $low to $high"
  }
}

# ---------------------------------------------------------------- bank pins
# In its own view the bank has every pin on its east edge, which faces the
# spine in R0 and, mirrored, in MY.
proc check_bank_pins {block} {
  set die [box_list [$block getDieArea]]
  lassign $die x0 y0 x1 y1
  set field_low ""
  set field_high ""
  set count 0
  foreach bterm [$block getBTerms] {
    if {![is_signal $bterm]} continue
    set name [$bterm getName]
    set boxes {}
    foreach bpin [$bterm getBPins] {
      lappend boxes {*}[$bpin getBoxes]
    }
    if {![llength $boxes]} {
      fail "pin $name is not placed"
      continue
    }
    foreach box $boxes {
      set layer [[$box getTechLayer] getName]
      if {$layer ni $::bank_pin_layers} {
        fail "pin $name is on $layer, not on [join $::bank_pin_layers { or }]"
      }
      if {[$box xMax] != $x1} {
        fail "pin $name is not on the east edge (x [um [$box xMin]] to [um [$box xMax]] um)"
      }
      set field_low  [expr {$field_low eq "" ? [$box yMin] : min($field_low, [$box yMin])}]
      set field_high [expr {$field_high eq "" ? [$box yMax] : max($field_high, [$box yMax])}]
    }
    incr count
  }
  if {!$count} {
    fail "the bank has no signal pins"
    return
  }
  set offset [expr {($field_low + $field_high) / 2.0 - ($y0 + $y1) / 2.0}]
  if {abs([microns $offset]) > $::centre_tolerance} {
    fail "the pin field is [format %.3f [microns $offset]] um off the centre of the east edge"
  }
  pass "$count pins on the east edge in a field of [um [expr {$field_high - $field_low}]] um, [format %.3f [microns $offset]] um off centre"
}

# ---------------------------------------------------------------- top banks
proc check_top_banks {block} {
  lassign [box_list [$block getDieArea]] x0 y0 x1 y1
  set tolerance [expr {round($::corner_tolerance * $::dbu)}]
  set boxes {}
  dict for {name place} $::bank_places {
    lassign $place index column row orient
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $::bank_cell} {
      fail "bank instance $name is missing"
      continue
    }
    set box [box_list [$inst getBBox]]
    lassign $box b0 c0 b1 c1
    set apart [expr {$column eq "west" ? $b0 - $x0 : $x1 - $b1}]
    set off   [expr {$row eq "south" ? $c0 - $y0 : $y1 - $c1}]
    if {$apart < 0 || $apart > $tolerance || $off < 0 || $off > $tolerance} {
      fail "$name is not at the $row-$column corner ([um $apart] and [um $off] um from its edges)"
    }
    if {[$inst getOrient] ne $orient} {
      fail "$name has orientation [$inst getOrient], planned $orient"
    }
    if {![$inst isFixed]} {
      fail "$name is not fixed"
    }
    dict set boxes $name $box
  }
  set others 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::bank_cell && ![dict exists $::bank_places [$inst getName]]} {
      incr others
    }
  }
  if {$others} {
    fail "$others bank instances beyond the four planned"
  }
  if {[dict size $boxes] != 4} {
    return
  }
  pass "four banks at the corners, R0 west and MY east"

  # Channels between the north and south bank of a side
  foreach {side north south} {west u_bank_nw u_bank_sw east u_bank_ne u_bank_se} {
    lassign [dict get $boxes $north] n0 n1 n2 n3
    lassign [dict get $boxes $south] s0 s1 s2 s3
    set gap [expr {$n1 - $s3}]
    if {$gap <= 0 || [microns $gap] > $::top_channel_max + 1e-6} {
      fail "the $side channel is [um $gap] um high, planned more than 0 and at most $::top_channel_max um"
    }
    set channel [list [expr {max($n0, $s0)}] $s3 [expr {min($n2, $s2)}] $n1]
    set inside {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} continue
      if {[overlaps [box_list [$inst getBBox]] $channel]} {
        lappend inside [$inst getName]
      }
    }
    if {[llength $inside]} {
      fail "[llength $inside] cells in the $side channel, first [lrange $inside 0 4]"
    }
    pass "$side channel [um $gap] um, [llength $inside] cells inside"
  }

  # Spine between the bank columns
  set west_edge [expr {max([lindex [dict get $boxes u_bank_nw] 2], [lindex [dict get $boxes u_bank_sw] 2])}]
  set east_edge [expr {min([lindex [dict get $boxes u_bank_ne] 0], [lindex [dict get $boxes u_bank_se] 0])}]
  set spine [microns [expr {$east_edge - $west_edge}]]
  set planned [setting spine_width]
  if {$spine < $::top_spine_least - 1e-6} {
    fail "the spine is [format %.3f $spine] um wide, less than the $::top_spine_least um its south pins need"
  }
  if {$planned ne "" && abs($spine - $planned) > 0.064 + 1e-6} {
    fail "the spine is [format %.3f $spine] um wide, the flow plans $planned um"
  }
  pass "spine [format %.3f $spine] um"
  set ::spine_span [list $west_edge $east_edge]
}

# ---------------------------------------------------------------- top pins
proc check_top_pins {block} {
  lassign [box_list [$block getDieArea]] x0 y0 x1 y1
  set counts {north 0 south 0}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set boxes {}
    foreach bpin [$bterm getBPins] {
      lappend boxes {*}[$bpin getBoxes]
    }
    if {![is_signal $bterm]} {
      foreach box $boxes {
        if {[$box getTechLayer] eq "NULL"} continue
        if {[[$box getTechLayer] getName] ni $::top_supply_layers} {
          fail "supply pin $name is on [[$box getTechLayer] getName]"
        }
      }
      continue
    }
    set planned ""
    dict for {side patterns} $::top_pin_sides {
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set planned $side
        }
      }
    }
    if {$planned eq ""} {
      fail "port $name has no planned edge"
      continue
    }
    if {![llength $boxes]} {
      fail "pin $name is not placed"
      continue
    }
    foreach box $boxes {
      set layer [[$box getTechLayer] getName]
      if {[layer_number $layer] > $::top_signal_layer} {
        fail "signal pin $name is on $layer"
      }
      set edge inside
      if {[$box yMax] == $y1} {
        set edge north
      } elseif {[$box yMin] == $y0} {
        set edge south
      } elseif {[$box xMin] == $x0} {
        set edge west
      } elseif {[$box xMax] == $x1} {
        set edge east
      }
      if {$edge ne $planned} {
        fail "pin $name is on the $edge edge, planned $planned"
      } elseif {[info exists ::spine_span] &&
                ([$box xMin] < [lindex $::spine_span 0] || [$box xMax] > [lindex $::spine_span 1])} {
        fail "pin $name at x [um [$box xMin]] um is outside the spine"
      }
    }
    dict incr counts $planned
  }
  pass "pins: [dict get $counts north] on the north edge and [dict get $counts south] on the south edge of the spine"
}

# Supply straps only on the supply layers, and no signal wire there
proc check_top_supply_layers {block} {
  set found {}
  foreach net [$block getNets] {
    set supply [expr {![is_signal $net]}]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} continue
        set layer [[$box getTechLayer] getName]
        if {$layer in $::top_supply_layers} {
          if {$supply} {
            dict set found $layer 1
          } else {
            fail "signal net [$net getName] has a special wire on $layer"
          }
        }
      }
    }
    if {!$supply && [$net getWire] ne "NULL"} {
      set decoder [odb::dbWireDecoder]
      $decoder begin [$net getWire]
      while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getName] in $::top_supply_layers} {
          fail "signal net [$net getName] is routed on [$layer getName]"
          break
        }
      }
    }
  }
  foreach layer $::top_supply_layers {
    if {![dict exists $found $layer]} {
      fail "no supply strap on $layer"
    }
  }
  pass "[join $::top_supply_layers { and }] hold supply straps only"
}

# ---------------------------------------------------------------- scan
proc check_bank_scan {block} {
  collect_flops
  set chains [setting scan_chains]
  set pairs {}
  dict for {clock list} $chains {
    foreach pair $list {
      lappend pairs $clock $pair
    }
  }
  set count [expr {[llength $pairs] / 2}]
  if {$count != $::bank_chains} {
    fail "the flow plans $count chains, the specification $::bank_chains"
  }
  foreach pattern {scan_in* scan_out*} {
    if {[port_count $pattern] != $::bank_chains} {
      fail "[port_count $pattern] $pattern ports, planned $::bank_chains"
    }
  }
  foreach {clock pair} $pairs {
    lassign $pair in_port out_port
    set label "chain $in_port"
    set traced [trace_chain $label $in_port $out_port]
    if {$traced eq ""} continue
    lassign $traced flops inversions end
    check_chain_flops $label $flops $clock
    pass "$label: [llength $flops] flops on $clock to $end, [expr {$inversions % 2 ? "inverting" : "not inverting"}]"
  }
  check_all_chained
}

proc check_top_scan {block} {
  collect_flops
  set chains [setting scan_chains]
  set own 0
  dict for {clock list} $chains {
    incr own [llength $list]
  }
  set banks [expr {[dict size $::bank_places] * $::bank_chains}]
  if {$own + $banks != $::top_chains} {
    fail "the flow plans $own chains of its own and $banks through the banks, not $::top_chains"
  }
  foreach pattern {scan_in* scan_out*} {
    if {[port_count $pattern] != $::top_chains} {
      fail "[port_count $pattern] $pattern ports, planned $::top_chains"
    }
  }

  # Chain 2b+c runs through chain c of bank b.
  dict for {name place} $::bank_places {
    set index [lindex $place 0]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set clock [clock_root [$inst findITerm clk]]
    if {$clock ne "clk"} {
      fail "$name is clocked by '$clock', planned clk"
    }
    for {set chain 0} {$chain < $::bank_chains} {incr chain} {
      set number [expr {$::bank_chains * $index + $chain}]
      set label "chain $number"
      set traced [trace_chain $label "scan_in\[$number\]" ""]
      if {$traced eq ""} continue
      set pin [lindex $traced 2]
      if {[llength [lindex $traced 0]]} {
        fail "$label: passes [llength [lindex $traced 0]] top flops before its bank"
      }
      if {$pin eq "" || [$pin getInst] ne $inst || [[$pin getMTerm] getName] ne "scan_in\[$chain\]"} {
        set reached [expr {$pin eq "" ? "nothing" : "[[$pin getInst] getName]/[[$pin getMTerm] getName]"}]
        fail "$label: scan_in\[$number\] reaches $reached, planned $name/scan_in\[$chain\]"
        continue
      }
      set out [$inst findITerm "scan_out\[$chain\]"]
      set loads [expr {$out eq "NULL" || [$out getNet] eq "NULL" ? {} : [scan_loads [$out getNet]]}]
      set ports [lmap load [lsearch -all -inline -index 0 $loads port] {[lindex $load 1] getName}]
      if {$ports ne [list "scan_out\[$number\]"] || [llength $loads] != 1} {
        fail "$label: $name/scan_out\[$chain\] reaches [expr {[llength $loads] ? [lmap load $loads {lindex $load 0}] : {nothing}}] $ports, planned scan_out\[$number\] alone"
        continue
      }
      pass "$label: through $name chain $chain on clk"
    }
  }

  dict for {clock list} $chains {
    foreach pair $list {
      lassign $pair in_port out_port
      set label "chain $in_port"
      set traced [trace_chain $label $in_port $out_port]
      if {$traced eq ""} continue
      lassign $traced flops inversions end
      if {$end ne $out_port} {
        fail "$label: reaches a bank, planned $out_port"
        continue
      }
      check_chain_flops $label $flops $clock
      pass "$label: [llength $flops] flops on $clock to $end, [expr {$inversions % 2 ? "inverting" : "not inverting"}]"
    }
  }
  check_all_chained
}

# ---------------------------------------------------------------- spare cells
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# The clock port behind a flop's clock pin, through buffers alone. A clock
# gate on the way makes the branch gated and returns "gated".
proc ungated_root {iterm} {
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
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [$driver getMaster]
    if {[string match ICG* [$master getName]]} {
      return gated
    }
    if {![is_buffer $master] || [is_inverter $master]} {
      return ""
    }
    set next ""
    foreach other [$driver getITerms] {
      if {[$other isInputSignal]} {
        set next $other
      }
    }
    if {$next eq ""} {
      return ""
    }
    set iterm $next
  }
  return ""
}

proc check_spares {block clusters ring_clusters} {
  set masters {}
  set per_cluster {}
  foreach {kind base count} $::spare_mix {
    dict set masters $kind $base
    dict set per_cluster $kind $count
  }

  # Names, masters and placement status
  set found {}
  set by_kind {}
  set ties {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    if {![regexp {^spare_(c[0-9]+)_([a-z0-9]+)_([0-9]+)$} $name -> cluster kind index]} {
      fail "spare $name breaks the naming rule spare_<cluster>_<kind>_<n>"
      continue
    }
    if {![dict exists $masters $kind]} {
      fail "spare $name is of kind $kind, which the specification does not plan"
      continue
    }
    set master [[$inst getMaster] getName]
    if {![string match "[dict get $masters $kind]_ASAP7_75t_*" $master]} {
      fail "spare $name is a $master, planned [dict get $masters $kind]"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      fail "spare $name is [$inst getPlacementStatus], not fixed"
    }
    dict lappend found $cluster [list $kind $index $inst]
    dict lappend by_kind $kind [centre $inst]
    if {$kind eq "tie"} {
      dict set ties $cluster $inst
    }
  }

  # Clusters and counts by kind
  if {[dict size $found] != $clusters} {
    fail "[dict size $found] spare clusters, planned $clusters"
  }
  foreach {kind base count} $::spare_mix {
    set planned [expr {$clusters * $count}]
    set have [expr {[dict exists $by_kind $kind] ? [llength [dict get $by_kind $kind]] : 0}]
    if {$have != $planned} {
      fail "$have spare $kind cells, planned $planned"
    }
  }

  # Ties, open outputs and flop clocks
  set roots {}
  dict for {cluster cells} $found {
    if {![dict exists $ties $cluster]} {
      fail "spare cluster $cluster has no tie cell"
      continue
    }
    set tie [dict get $ties $cluster]
    set tie_net [output_net $tie]
    if {$tie_net eq "NULL"} {
      fail "spare tie [$tie getName] drives no net"
      continue
    }
    set box [$tie_net getTermBBox]
    set span [expr {[microns [$box dx]] + [microns [$box dy]]}]
    if {$span > $::spare_tie_reach} {
      fail "spare tie net [$tie_net getName] spans [format %.1f $span] um, allowed $::spare_tie_reach"
    }
    foreach cell $cells {
      lassign $cell kind index inst
      if {$kind eq "tie"} continue
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {$kind eq "flop" && $pin eq "CLK"} {
          set root [ungated_root $iterm]
          set planned [expr {$cluster in $ring_clusters && $index == 1 ? "ring_clk" : "clk"}]
          if {$root eq "gated"} {
            fail "spare [$inst getName] is clocked behind a clock gate, planned an ungated branch of $planned"
          } elseif {$root ne $planned} {
            fail "spare [$inst getName] is clocked from '$root', planned $planned"
          }
          dict incr roots $root
        } elseif {[$iterm isInputSignal]} {
          if {$net ne $tie_net} {
            fail "spare [$inst getName]/$pin is not tied by its cluster's tie"
          }
        } elseif {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
          fail "spare [$inst getName]/$pin drives [$net getName]"
        }
      }
    }
  }
  pass "[dict size $found] spare clusters, flops by clock: [join [lmap {root count} $roots {format "%s %d" $root $count}] {, }]"

  # Reach from every logic cell to a spare of each kind
  set reach [expr {$::spare_reach * $::dbu}]
  set worst {}
  foreach kind [dict keys $by_kind] {
    dict set worst $kind 0
  }
  set logic 0
  set beyond {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    if {[string match spare_* [$inst getName]]} continue
    incr logic
    lassign [centre $inst] x y
    dict for {kind points} $by_kind {
      set nearest Inf
      foreach point $points {
        set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
        if {$distance < $nearest} {
          set nearest $distance
        }
      }
      if {$nearest > [dict get $worst $kind]} {
        dict set worst $kind $nearest
      }
      if {$nearest > $reach && ![dict exists $beyond $kind]} {
        dict set beyond $kind "[$inst getName] at [format %.1f [microns $nearest]] um"
      }
    }
  }
  dict for {kind first} $beyond {
    fail "no $kind spare within $::spare_reach um of every logic cell, first $first"
  }
  set farthest [lmap {kind distance} $worst {format "%s %.1f" $kind [microns $distance]}]
  pass "$logic logic cells, farthest spare by kind (um): [join $farthest {, }]"
}

# ---------------------------------------------------------------- main
proc main {} {
  foreach name {CHECK_LEVEL CHECK_DB} {
    if {![info exists ::env($name)]} {
      error "$name is not set"
    }
  }
  set ::level $::env(CHECK_LEVEL)
  set override [expr {[info exists ::env(CHECK_SETUP_OVERRIDE)] ? $::env(CHECK_SETUP_OVERRIDE) : ""}]
  if {$::level ni [list $::bank_cell stlb]} {
    error "CHECK_LEVEL is $::level, not $::bank_cell or stlb"
  }
  set ::setup [read_setup $::level $override]

  read_db $::env(CHECK_DB)
  set block [ord::get_db_block]
  set ::dbu [$block getDbUnitsPerMicron]
  if {[$block getName] ne [setting design]} {
    fail "$::env(CHECK_DB) holds [$block getName], not [setting design]"
  }
  puts "floorplan check of [$block getName] in $::env(CHECK_DB)"

  if {$::level eq $::bank_cell} {
    check_bank_macros $block
    check_bank_keepouts $block
    check_bank_utilization [expr {[info exists ::env(CHECK_FLOORPLAN_DB)] ? $::env(CHECK_FLOORPLAN_DB) : ""}]
    check_bank_pins $block
    check_layer_settings $::level $::bank_top_layer {signal_layers clock_layers}
    check_bank_scan $block
    check_spares $block $::bank_spare_clusters {}
  } else {
    check_top_banks $block
    check_top_pins $block
    check_layer_settings $::level $::top_signal_layer {pin_layers_vertical pin_layers_horizontal}
    check_top_supply_layers $block
    check_top_scan $block
    check_spares $block $::top_spare_clusters $::top_ring_clusters
  }
}

set macro_plan {}
if {[catch {main} message]} {
  fail "the check stopped: $message"
  puts $::errorInfo
}
if {[llength $failures]} {
  puts "FLOORPLAN CHECK FAIL: [llength $failures] misses in $::env(CHECK_DB)"
  exit 1
}
puts "FLOORPLAN CHECK PASS: $::env(CHECK_DB)"
exit 0
