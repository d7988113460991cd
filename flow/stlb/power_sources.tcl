# ============================================================================
# power_sources.tcl
# M9 feed points for signoff, and a drop estimate
# ============================================================================

source flow/lib/platform.tcl
source flow/lib/rc.tcl
source flow/lib/stage.tcl
source flow/stlb/setup.tcl

set_thread_count $threads
set sources_file flow/stlb/power_sources.toml

open_stage $build_dir/3_place.odb $corner $flavours $macro_cells
read_liberty [dict get $bank_libs $corner]
read_sdc $sdc_func
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set die   [$block getDieArea]

# ---------------------------------------------------------------- straps
# Centre lines of each rail's M9 straps, as the grid was built.
proc strap_centres {net_name layer_name} {
  set net [[ord::get_db_block] findNet $net_name]
  set centres {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} continue
      lappend centres [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
    }
  }
  if {![llength $centres]} {
    error "$net_name has no $layer_name straps"
  }
  return $centres
}

# ---------------------------------------------------------------- points
# One point for each rail every feed_pitch in both directions, on the
# rail's strap nearest to the point, as bumps of the core's grid would sit.
set rows    [expr {int([$die dy] / double($dbu) / $feed_pitch + 0.5)}]
set columns [expr {int([$die dx] / double($dbu) / $feed_pitch + 0.5)}]
set points {}
foreach net {VDD VSS} {
  set straps [strap_centres $net $feed_layer]
  set list {}
  for {set column 0} {$column < $columns} {incr column} {
    set x_target [expr {round(($column + 0.5) * $feed_pitch * $dbu)}]
    set best {}
    foreach strap $straps {
      set distance [expr {abs([lindex $strap 0] - $x_target)}]
      if {![llength $best] || $distance < [lindex $best 0]} {
        set best [list $distance {*}$strap]
      }
    }
    lassign $best distance x y_min y_max
    for {set row 0} {$row < $rows} {incr row} {
      set y [expr {round(($row + 0.5) * $feed_pitch * $dbu)}]
      if {$y < $y_min || $y > $y_max} continue
      lappend list [format {["%s", %.3f, %.3f]} $feed_layer [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
  }
  dict set points $net $list
}

# ---------------------------------------------------------------- file
file mkdir [file dirname $sources_file]
set handle [open $sources_file w]
puts $handle "# Feed points of the stlb grid on $feed_layer, one for each rail every $feed_pitch um"
puts $handle ""
puts $handle "\[power\]"
dict for {net list} $points {
  puts $handle "sources.$net = \["
  puts $handle "  [join $list ",\n  "],"
  puts $handle "\]"
  puts "$net: [llength $list] feed points"
}
close $handle
puts "wrote $sources_file"

# ---------------------------------------------------------------- drop estimate
# The analysis places its own bumps at the same pitch. Each bank counts
# with its SRAMs alone at the specification's 1.0 mW a macro, since its
# Liberty carries no power, so the figure is an estimate.
set_flow_rc M2-M7 M4-M7
estimate_parasitics -placement
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
dict for {name place} $bank_instances {
  set_pdnsim_inst_power -inst $name -power [expr {$bank_sram_mw * 1e-3}]
}
set_pdnsim_source_settings -bump_dx [expr {int($feed_pitch)}] -bump_dy [expr {int($feed_pitch)}] \
  -bump_size 2
set report $report_dir/power_drop.txt
file delete $report
foreach net {VDD VSS} {
  tee -file $report -append -quiet [list analyze_power_grid -net $net -source_type BUMPS]
}
puts [exec grep -E "^(Net|Worstcase IR drop|Percentage drop)" $report]
