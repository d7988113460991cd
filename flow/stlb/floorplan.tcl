# ============================================================================
# floorplan.tcl
# Outline, banks, pins and power grid of stlb
# ============================================================================

source flow/lib/platform.tcl
source flow/lib/stage.tcl
source flow/lib/report.tcl
source scripts/scan_insert.tcl
source flow/stlb/setup.tcl

set_thread_count $threads
file mkdir $report_dir

# ---------------------------------------------------------------- design
read_platform $corner $flavours $macro_cells
read_lef $bank_lef
read_liberty [dict get $bank_libs $corner]
read_verilog $build_dir/1_synth.v
link_design $design
set_platform_dont_use

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
proc dbu {microns} {
  return [expr {round($microns * $::dbu)}]
}
proc grid_up {microns grid} {
  return [expr {ceil($microns / $grid - 1e-9) * $grid}]
}

# ---------------------------------------------------------------- scan flops
# The constraints are read once the flops have their scan twins, so that
# every register they name already exists.
scan::insert $scan_enable
read_sdc_checked $sdc_func

# ---------------------------------------------------------------- outline
# Two bank columns and the spine across, two bank rows and their gap up.
# The east column starts on the M7 grid (0.064 um), so that both columns
# meet straps at the same offsets, and both bank rows start on the pin
# grid. One row of margin at the south and north edges keeps the outer
# rails and their vias inside the die.
set bank_master [[ord::get_db] findMaster $bank_cell]
set bank_width  [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]
set east_x      [grid_up [expr {$bank_width + $spine_width}] 0.064]
set south_y     [grid_up $row_height $pin_track_grid]
set north_y     [grid_up [expr {$south_y + $bank_height + $bank_gap}] $pin_track_grid]
set die_width   [grid_up [expr {$east_x + $bank_width}] $site_width]
set die_height  [grid_up [expr {$north_y + $bank_height + $row_height}] $row_height]
set spine_x0    $bank_width
set spine_x1    $east_x

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list 0 $row_height $die_width [expr {$die_height - $row_height}]]
make_platform_tracks

# ---------------------------------------------------------------- banks
# West banks are R0 and east banks MY, so every bank has its pin edge on
# the spine and each pin keeps its height in both columns.
dict for {name place} $bank_instances {
  lassign $place column row orient
  set x [expr {$column eq "west" ? 0.0 : $east_x}]
  set y [expr {$row eq "south" ? $south_y : $north_y}]
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $bank_cell} {
    error "bank instance $name not found"
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}
check_macros 0

# ---------------------------------------------------------------- rows and taps
# The channel between the north and south bank of a side is kept empty, so
# it loses its rows and also gets a hard placement blockage.
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $bank_row_halo_x \
  -halo_width_y $bank_row_halo_y

foreach {x0 x1} [list 0.0 $spine_x0 $spine_x1 $die_width] {
  odb::dbBlockage_create $block [dbu $x0] [dbu [expr {$south_y + $bank_height}]] [dbu $x1] [dbu $north_y]
}

# ---------------------------------------------------------------- pins
# Each interface gets its own segment of the spine's north or south edge.
proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

# ---------------------------------------------------------------- power grid
# The grid comes first, so that the pins can keep clear of the spine's M7
# straps. Each strap drops a via stack to the rails at both end rows, and
# pins on top of those stacks left 40 spacing markers at the die edges.
source flow/stlb/pdn.tcl

set excludes {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
      set left  [expr {double([$box xMin]) / $dbu - $pin_strap_clearance}]
      set right [expr {double([$box xMax]) / $dbu + $pin_strap_clearance}]
      if {$right < $spine_x0 || $left > $spine_x1} continue
      foreach edge {top bottom} {
        lappend excludes -exclude $edge:[format %.3f $left]-[format %.3f $right]
      }
    }
  }
}
puts "pins keep clear of [expr {[llength $excludes] / 4}] spine straps"

set placed_ports {}
foreach {edge groups} [list top $north_pins bottom $south_pins] {
  foreach {group span patterns} $groups {
    lassign $span from to
    set x0 [expr {$spine_x0 + $pin_margin + $from}]
    set x1 [expr {$spine_x0 + $pin_margin + $to}]
    set names [ports_matching $patterns]
    if {![llength $names]} {
      error "pin group $group matches no port"
    }
    set_io_pin_constraint -pin_names $names -region $edge:$x0-$x1
    lappend placed_ports {*}$names
  }
}
set unplaced [lmap bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $placed_ports} continue
  $bterm getName
}]
if {[llength $unplaced]} {
  error "ports without a pin group: $unplaced"
}
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
  -min_distance 1 -min_distance_in_tracks {*}$excludes

# ---------------------------------------------------------------- checks
check_supplies {VDD VSS}
report_cell_summary $report_dir/floorplan_cells.txt floorplan
set handle [open $report_dir/floorplan_outline.txt w]
puts $handle [format "%-14s %9.3f x %9.3f um" die $die_width $die_height]
puts $handle [format "%-14s %9.3f x %9.3f um" bank $bank_width $bank_height]
puts $handle [format "%-14s %9.3f um" spine [expr {$spine_x1 - $spine_x0}]]
puts $handle [format "%-14s %9.3f um" bank_gap [expr {$north_y - $south_y - $bank_height}]]
dict for {name place} $bank_instances {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  puts $handle [format "%-14s %9.3f %9.3f %s" $name \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [$inst getOrient]]
}
close $handle
puts [exec cat $report_dir/floorplan_outline.txt]

save_stage $build_dir/2_floorplan.odb
