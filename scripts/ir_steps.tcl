# ============================================================================
# ir_steps.tcl
# Static drop of the top grid, step by step
# ============================================================================

# IR_DB names the database, IR_NET the rail and IR_SHORTED a list of layers
# whose resistance is taken as nil. The drop that a set of layers takes is
# the worst drop of the full grid less that with those layers shorted.
source flow/lib/platform.tcl
source flow/lib/stage.tcl
source flow/stlb/setup.tcl
if {[info exists ::env(IR_SETTINGS)]} {
  source $::env(IR_SETTINGS)
}

set_thread_count [expr {[info exists ::env(IR_THREADS)] ? $::env(IR_THREADS) : 2}]
set net_name $::env(IR_NET)
set shorted  [expr {[info exists ::env(IR_SHORTED)] ? $::env(IR_SHORTED) : {}}]

open_stage $::env(IR_DB) $corner $flavours $macro_cells
read_liberty [dict get $bank_libs $corner]
read_sdc $sdc_func
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]

# ---------------------------------------------------------------- grid trial
# With IR_REGRID set, the rails' special wires are removed and the grid is
# built again by flow/stlb/pdn.tcl from the settings as they now stand, so
# that a change of the grid is judged on a placed database.
if {[info exists ::env(IR_REGRID)]} {
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      odb::dbSWire_destroy $swire
    }
    foreach port [[$block findNet $name] getBTerms] {
      foreach pin [$port getBPins] {
        odb::dbBPin_destroy $pin
      }
    }
  }
  set bank_master [[ord::get_db] findMaster $bank_cell]
  set bank_width  [expr {double([$bank_master getWidth]) / $dbu}]
  set east_x      [expr {double([[[$block findInst u_bank_ne] getBBox] xMin]) / $dbu}]
  set die_width   [expr {double([[$block getDieArea] xMax]) / $dbu}]
  set spine_x0    $bank_width
  set spine_x1    $east_x
  source flow/stlb/pdn.tcl
}

# ---------------------------------------------------------------- sheet and cut resistance
foreach {layer ohms} $ir_resistance {
  if {$layer in $shorted} {
    set ohms 1e-6
  }
  [$tech findLayer $layer] setResistance $ohms
}
foreach net [$block getNets] {
  switch [$net getSigType] {
    POWER  { set_pdnsim_net_voltage -net [$net getName] -voltage $ir_volts }
    GROUND { set_pdnsim_net_voltage -net [$net getName] -voltage 0 }
  }
}

# ---------------------------------------------------------------- load
# Each bank draws its full power from its own analysis, and the top's cells
# take theirs from the power analysis at default activity.
dict for {name place} $bank_instances {
  set_pdnsim_inst_power -inst $name -power [expr {$bank_power_mw * 1e-3}]
}

# ---------------------------------------------------------------- feeds
# The feed points are those of the sign-off configuration, or with a grid
# rebuilt, the points that power_sources.tcl would write for it. The rail's
# pins become plain wires, and the points become the pin, one strap wide.
set feeds {}
if {[info exists ::env(IR_REGRID)]} {
  source flow/stlb/feeds.tcl
  set feeds [feed_points $net_name]
} else {
  set handle [open flow/stlb/power_sources.toml]
  foreach line [split [read $handle] \n] {
    if {[regexp {^sources\.(\w+)} $line -> current]} continue
    if {[regexp {\["M\d", ([0-9.]+), ([0-9.]+)\]} $line -> x y] && $current eq $net_name} {
      lappend feeds [list $x $y]
    }
  }
  close $handle
}
if {![llength $feeds]} {
  error "no feed points for $net_name"
}
set net   [$block findNet $net_name]
set wire  [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $pin
  }
}
set port [lindex [$net getBTerms] 0]
set pin  [odb::dbBPin_create $port]
set half [expr {round($m9_width / 2.0 * $dbu)}]
foreach feed $feeds {
  lassign $feed x y
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  odb::dbBox_create $pin [$tech findLayer $feed_layer] [expr {$x - $half}] [expr {$y - $half}] \
    [expr {$x + $half}] [expr {$y + $half}]
}
$pin setPlacementStatus FIRM

# ---------------------------------------------------------------- analysis
analyze_power_grid -net $net_name
