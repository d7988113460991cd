# ============================================================================
# floorplan.tcl
# Bank outline, macros, pins, taps, scan flops, power grid
# ============================================================================

source flow/lib/platform.tcl
source flow/lib/stage.tcl
source flow/lib/report.tcl
source scripts/scan_insert.tcl
source flow/stlb_bank/setup.tcl

set_thread_count $threads
read_platform $corner $flavours $macro_cells
read_verilog $build_dir/1_synth.v
link_design $design
read_sdc_checked $sdc_func

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc dbu {microns} {
  return [expr {round($microns * $::dbu)}]
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc snap_up {microns grid} {
  set step [dbu $grid]
  return [expr {(([dbu $microns] + $step - 1) / $step) * $step}]
}

# ---------------------------------------------------------------- outline
# The core is sized from the synthesized cells and the macros at the
# starting utilization. Where the macro columns need a wider core, it is
# made lower to keep that utilization.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
  } else {
    set cell_area [expr {$cell_area + [master_area $master]}]
  }
}
set square_side [expr {sqrt(($cell_area + $macro_area) / $utilization)}]

set macro_master  [[ord::get_db] findMaster [lindex $macro_cells 0]]
set macro_width   [$macro_master getWidth]
set macro_height  [$macro_master getHeight]

# Columns run west to east from the core's edge. A channel opens where an
# MY column's pins face an R0 column's pins, and backs abut.
set column_x {}
set x        0
set previous ""
foreach column $macro_columns {
  set orient [lindex $column 2]
  if {$previous eq "MY" && $orient eq "R0"} {
    set x [snap_up [microns [expr {$x + [dbu $channel_width]}]] $macro_grid_x]
  }
  lappend column_x $x
  set x [expr {$x + $macro_width}]
  set previous $orient
}
set stack          [llength [lindex $macro_columns 0 1]]
set least_width    [expr {[microns $x] + $spine_strip}]
set least_height   [expr {$stack * [microns $macro_height] + ($stack - 1) * $macro_stack_gap}]
set core_width     [snap_up [expr {max($square_side, $least_width)}] $macro_grid_x]
set core_height    [expr {($cell_area + $macro_area) / $utilization / [microns $core_width]}]
set core_height    [snap_up [expr {max($core_height, $least_height)}] $macro_grid_y]
set die_width      [expr {$core_width + 2 * [dbu $core_margin_x]}]
set die_height     [expr {$core_height + 2 * [dbu $core_margin_y]}]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 [microns $die_width] [microns $die_height]] \
  -core_area [list $core_margin_x $core_margin_y \
                   [expr {[microns $die_width] - $core_margin_x}] \
                   [expr {[microns $die_height] - $core_margin_y}]]
make_platform_tracks
set core [$block getCoreArea]

# ---------------------------------------------------------------- macros
# Macros are found by master and sorted into tag and data of each way by
# their names.
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set kind ""
  dict for {candidate pattern} $macro_kind_regex {
    if {[regexp -- $pattern $name]} {
      set kind $candidate
    }
  }
  if {$kind eq "" || ![regexp -- $macro_way_regex $name -> way]} {
    error "macro $name is neither a tag nor a data macro of a way"
  }
  if {[dict exists $macros $kind $way]} {
    error "macros [[dict get $macros $kind $way] getName] and $name both claim $kind of way $way"
  }
  dict set macros $kind $way $inst
}

set stack_pitch [expr {$macro_height + [dbu $macro_stack_gap]}]
set stack_y  [expr {[$core yMin] + ([$core dy] - $stack * $stack_pitch + [dbu $macro_stack_gap]) / 2}]
set stack_y  [expr {($stack_y / [dbu $macro_grid_y]) * [dbu $macro_grid_y]}]
set reserves {}
set placed   0
foreach column $macro_columns offset $column_x {
  lassign $column kind ways orient
  set x [expr {[$core xMin] + $offset}]
  set row 0
  foreach way $ways {
    if {![dict exists $macros $kind $way]} {
      error "no $kind macro for way $way"
    }
    set inst [dict get $macros $kind $way]
    set y [expr {$stack_y + $row * $stack_pitch}]
    place_macro -macro_name [$inst getName] -location [list [microns $x] [microns $y]] \
      -orientation $orient -exact
    $inst setPlacementStatus FIRM
    if {$orient eq "R0"} {
      set reserve_x [expr {$x - [dbu $macro_row_halo] - [dbu $hold_reserve]}]
      set side west
    } else {
      set reserve_x [expr {$x + $macro_width + [dbu $macro_row_halo]}]
      set side east
    }
    lappend reserves [list $reserve_x $y [expr {$reserve_x + [dbu $hold_reserve]}] [expr {$y + $macro_height}] $side]
    incr row
    incr placed
  }
}
set x [expr {[$core xMin] + [lindex $column_x end] + $macro_width}]
set macro_count [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] isBlock}] 1]]
if {$placed != $macro_count} {
  error "$placed of $macro_count macros have a column"
}
set strip [microns [expr {[$core xMax] - $x}]]
if {$strip < $spine_strip} {
  error "spine strip is $strip um, less than $spine_strip"
}

# ---------------------------------------------------------------- rows and taps
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_row_halo \
  -halo_width_y $macro_row_halo

# ---------------------------------------------------------------- hold reserve
# A soft blockage in front of each pin edge. The placement stage hardens it
# while it legalizes, so that logic stays out, and the hold buffers of a
# later stage can go in. Each strip stops short of the rows' end caps.
set taps {}
foreach inst [$block getInsts] {
  if {[string match TAPCELL* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend taps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach reserve $reserves {
  lassign $reserve left bottom right top side
  foreach tap $taps {
    lassign $tap tap_left tap_bottom tap_right tap_top
    if {$tap_left >= $right || $tap_right <= $left || $tap_bottom >= $top || $tap_top <= $bottom} continue
    if {$side eq "west"} {
      set right [expr {min($right, $tap_left)}]
    } else {
      set left [expr {max($left, $tap_right)}]
    }
  }
  set blockage [odb::dbBlockage_create $block $left $bottom $right $top]
  $blockage setSoft
}

# ---------------------------------------------------------------- scan flops
scan::insert $scan_enable

# ---------------------------------------------------------------- power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The M6 straps are the bank's supply pins, and the top's M7 straps feed
# them from above.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing \
  -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing \
  -pitch $m6_pitch -offset $m6_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6} -cut_pitch $cut_pitch_m5_m6

# Each SRAM has its supplies as M4 bars across its width, and M5 straps
# over it take them up to the core's M6 straps.
define_pdn_grid -name sram -macro -cells $macro_cells -voltage_domains CORE \
  -halo [lrepeat 4 $sram_grid_halo]
add_pdn_stripe -grid sram -layer M5 -width $sram_m5_width -pitch $sram_m5_pitch \
  -offset $sram_m5_offset
add_pdn_connect -grid sram -layers {M4 M5} -cut_pitch $cut_pitch_m4_m5
add_pdn_connect -grid sram -layers {M5 M6} -cut_pitch $cut_pitch_m5_m6

pdngen

# ---------------------------------------------------------------- pins
# Each group starts a new slot. Bus bits go in index order, lowest first.
proc port_bits {block name} {
  set found {}
  foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {$port eq $name} {
      lappend found [list -1 $bterm]
    } elseif {[regexp "^$name\\\[(\[0-9\]+)\\\]\$" $port -> bit]} {
      lappend found [list $bit $bterm]
    }
  }
  return [lmap item [lsort -integer -index 0 $found] {lindex $item 1}]
}

set pin_order {}
set assigned  {}
foreach {group names} $pin_groups {
  if {[llength $pin_order] % 2} {
    lappend pin_order ""
  }
  foreach name $names {
    set bits [port_bits $block $name]
    if {![llength $bits]} {
      error "pin group $group names $name, which is no port"
    }
    foreach bterm $bits {
      lappend pin_order $bterm
      lappend assigned [$bterm getName]
    }
  }
  for {set gap 0} {$gap < 2 * $pin_group_gap} {incr gap} {
    lappend pin_order ""
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] ni $assigned} {
    error "port [$bterm getName] is in no pin group"
  }
}

# Positions run north to south, M6 then M4 in each slot. An M6 position
# that would lie on or beside a supply strap is passed over.
set m6_straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M6"} {
        lappend m6_straps [list [$box yMin] [$box yMax]]
      }
    }
  }
}

proc pin_positions {top order straps} {
  set positions {}
  set index 0
  foreach bterm $order {
    while {1} {
      set base [expr {$top - ($index / 2 + 1) * [dbu $::pin_slot]}]
      if {$index % 2} {
        set layer M4
        set y $base
      } else {
        set layer M6
        set y [expr {$base + [dbu $::pin_m6_offset]}]
      }
      incr index
      set blocked 0
      if {$layer eq "M6" && $bterm ne ""} {
        foreach strap $straps {
          if {$y + [dbu $::pin_strap_clearance] > [lindex $strap 0] &&
              $y - [dbu $::pin_strap_clearance] < [lindex $strap 1]} {
            set blocked 1
          }
        }
      }
      if {!$blocked} break
    }
    lappend positions [list $bterm $layer $y]
  }
  return [list $positions $index]
}

# The field is laid out once to find its length, then again centred on the
# edge, with its first slot on the common M4 and M6 track lattice.
set lattice    [dbu 0.192]
set middle     [expr {[[$block getDieArea] yMax] / 2}]
set field_top  [expr {(($middle - [dbu 0.012]) / $lattice) * $lattice + [dbu 0.012]}]
for {set pass 0} {$pass < 2} {incr pass} {
  lassign [pin_positions $field_top $pin_order $m6_straps] positions count
  set length     [expr {($count + 1) / 2 * [dbu $pin_slot]}]
  set field_top  [expr {$middle + $length / 2}]
  set field_top  [expr {(($field_top - [dbu 0.012]) / $lattice) * $lattice + [dbu 0.012]}]
}

set east   [microns [[$block getDieArea] xMax]]
set handle [open $report_dir/2_floorplan_pins.txt w]
puts $handle [format "%-20s %-6s %10s" pin layer y_um]
foreach position $positions {
  lassign $position bterm layer y
  if {$bterm eq ""} continue
  set size [expr {$layer eq "M6" ? {0.240 0.032} : {0.240 0.024}}]
  place_pin -pin_name [$bterm getName] -layer $layer -pin_size $size \
    -location [list [expr {$east - 0.120}] [microns $y]] -force_to_die_boundary
  puts $handle [format "%-20s %-6s %10.3f" [$bterm getName] $layer [microns $y]]
}
close $handle

# ---------------------------------------------------------------- checks
check_macros
check_supplies {VDD VSS}
# The chains are stitched after global placement, so SI is open until then.
check_constraints $report_dir/2_floorplan_check_setup.txt {*/SI}

set handle [open $report_dir/2_floorplan_outline.txt w]
puts $handle [format "%-22s %10.1f um2" synthesized_cells $cell_area]
puts $handle [format "%-22s %10.1f um2" macros $macro_area]
puts $handle [format "%-22s %10.1f um" square_side $square_side]
puts $handle [format "%-22s %10.3f x %.3f um" die [microns $die_width] [microns $die_height]]
puts $handle [format "%-22s %10.3f x %.3f um" core [microns [$core dx]] [microns [$core dy]]]
puts $handle [format "%-22s %10.1f %%" start_utilization \
  [expr {100.0 * ($cell_area + $macro_area) / ([microns [$core dx]] * [microns [$core dy]])}]]
puts $handle [format "%-22s %10.3f um" spine_strip $strip]
close $handle
puts [exec cat $report_dir/2_floorplan_outline.txt]
report_cell_summary $report_dir/2_floorplan_cells.txt floorplan

save_stage $build_dir/2_floorplan.odb
