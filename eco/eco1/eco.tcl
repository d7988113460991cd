# ============================================================================
# eco.tcl
# ECO 1: CONTROL[1] fill disable in spare cells and metal
# ============================================================================

source flow/lib/platform.tcl
source flow/lib/rc.tcl
source flow/lib/stage.tcl
source flow/lib/report.tcl
source flow/lib/corners.tcl
source flow/lib/route.tcl
source flow/lib/eco.tcl
source flow/lib/held_wires.tcl
source flow/stlb/setup.tcl

set base_dir    $::env(ECO_BASE_DIR)
set nets_file   $::env(ECO_NETS)
set_thread_count $backend_threads
file mkdir $report_dir

open_stage_corners $base_dir/6_final.odb $repair_corners $flavours $macro_cells
foreach corner $repair_corners {
  read_liberty -corner $corner [dict get $bank_libs $corner]
}
read_corner_spef $base_dir/6_final.spef $repair_corners
set ::clock_tree_built 1
read_sdc_checked $sdc_func
read_corner_spef $base_dir/6_final.spef $repair_corners
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

report_corner_timing $report_dir/5_eco_timing_before.txt $repair_corners

# ---------------------------------------------------------------- spare selection
# Each gate takes the nearest free spare of its kind to the pins that it
# joins, and keeps its dont_touch once wired.
source $nets_file
set used {}
set touched {}

proc instance {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

# The database keeps the netlist's escapes in bus names, which the
# patterns leave out.
proc register {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[string match $pattern $name] && [[$inst getMaster] isSequential]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco: [llength $found] registers match $pattern"
  }
  return [lindex $found 0]
}

proc net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    set net [[ord::get_db_block] findNet [string map {\[ \\\[ \] \\\]} $name]]
  }
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

proc touch {net} {
  dict set ::touched [$net getName] $net
}

proc centroid {nets} {
  set x 0
  set y 0
  set count 0
  foreach net $nets {
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] ix iy
      incr x $ix
      incr y $iy
      incr count
    }
  }
  if {$count == 0} {
    error "eco: no pins to place a gate by"
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc take_spare {kind near} {
  lassign [centroid $near] x y
  set best ""
  set best_distance Inf
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match spare_c*_${kind}_* $name] || [dict exists $::used $name]} continue
    lassign [$inst getLocation] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no free $kind spare"
  }
  dict set ::used [$best getName] [format %.1f [expr {$best_distance / double($::dbu)}]]
  return $best
}

# Inputs leave the cluster's tie net, which keeps its dont_touch.
proc free_pin {iterm} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    $iterm disconnect
    touch $old
    $old setDoNotTouch 1
  }
}

# A gate from a spare: pins in order, output net named after the signal.
proc gate {kind pins inputs signal} {
  set inst [take_spare $kind $inputs]
  $inst setDoNotTouch 0
  foreach pin $pins input $inputs {
    set iterm [$inst findITerm $pin]
    free_pin $iterm
    $iterm connect $input
    touch $input
  }
  set output [odb::dbNet_create [ord::get_db_block] eco1_$signal]
  [$inst findITerm Y] connect $output
  touch $output
  $inst setDoNotTouch 1
  return $output
}

proc inv   {a signal}     { return [gate inv   {A}        [list $a]       $signal] }
proc nand2 {a b signal}   { return [gate nand2 {A B}      [list $a $b]    $signal] }
proc nor2  {a b signal}   { return [gate nor2  {A B}      [list $a $b]    $signal] }
proc aoi21 {a1 a2 b signal} { return [gate aoi21 {A1 A2 B} [list $a1 $a2 $b] $signal] }

# A found net in the wanted polarity, with an inverter where it has the
# other one.
proc literal {name want signal} {
  set found [net $::eco_net($name)]
  if {$::eco_true($name) == $want} {
    return $found
  }
  return [inv $found $signal]
}

proc flop_output {pattern} {
  return [[[register $pattern] findITerm QN] getNet]
}

# The D pin of a register moves to a new net, and the old one is returned.
proc split_d {pattern signal} {
  set d [[register $pattern] findITerm D]
  set old [$d getNet]
  $d disconnect
  set new [odb::dbNet_create [ord::get_db_block] eco1_$signal]
  $d connect $new
  touch $old
  touch $new
  return [list $old $new]
}

# ---------------------------------------------------------------- edits
# Every net that gains or loses a pin is rerouted.
global_route -start_incremental

set write_control_n [literal write_control 0 write_control_n]
set write_control   [literal write_control 1 write_control]
set access_n        [literal access 0 access_n]
set upper_nonzero   [literal upper_zero 0 upper_nonzero]
set logic_reset_n   [literal logic_reset 0 logic_reset_n]
set ready_reset     [literal ready_reset 1 ready_reset]
set address0_n      [flop_output {access_address\[0\]$*}]
set address2_n      [flop_output {access_address\[2\]$*}]
set data1_n         [flop_output {access_data\[1\]$*}]
set checking_n      [flop_output {u_fill_port.checking$*}]

# Fill disable register: a spare flop on the root clk branch. Its D is
# the next state and its QN the complement of the bit.
set flop [take_spare flop [list $data1_n $write_control_n]]
if {[string match *_flop_1 [$flop getName]] && [string match spare_c0\[01\]_* [$flop getName]]} {
  error "eco: [$flop getName] is a ring_clk spare"
}
$flop setDoNotTouch 0
set disable_n [odb::dbNet_create $block eco1_fill_disable_n]
set qn [$flop findITerm QN]
$qn connect $disable_n
touch $disable_n

set keep_data    [nand2 $write_control $data1_n keep_data_n]
set keep_bit     [nand2 $write_control_n $disable_n keep_bit_n]
set next_n       [nand2 $keep_data $keep_bit control_next_n]
set d_pin        [$flop findITerm D]
free_pin $d_pin
$d_pin connect [nor2 $next_n $logic_reset_n fill_disable_d]

# Read data bit 1: the bit on a read of CONTROL, bit 1 of the data on a
# write, as the next state above gives it.
set next_bit     [inv $next_n control_next]
set address_high [nor2 $address2_n $upper_nonzero address_bit2_alone]
set not_control  [nand2 $address_high $address0_n control_address_n]
set control      [nor2 $access_n $not_control control_access]
lassign [split_d {result_data\[1\]$*} result_data1_d] old_result new_result
set merged       [aoi21 $control $next_bit $old_result result_data1_n]
set driver       [take_spare inv [list $merged $new_result]]
$driver setDoNotTouch 0
free_pin [$driver findITerm A]
[$driver findITerm A] connect $merged
[$driver findITerm Y] connect $new_result
$driver setDoNotTouch 1

# A fill in its check cycle with the bit set is dropped. The engine's two
# registers that read the drop are cleared by it as by any drop.
set drop_bit [nor2 $checking_n $disable_n disable_drop]
foreach {pattern signal} {
  {u_tlbi_engine.old_held$*}    old_held_d
  {u_tlbi_engine.stale_offer$*} stale_offer_d
} {
  lassign [split_d $pattern $signal] old new
  set old_n [inv $old ${signal}_old_n]
  set spare [take_spare nor2 [list $old_n $drop_bit]]
  $spare setDoNotTouch 0
  foreach pin {A B} input [list $old_n $drop_bit] {
    free_pin [$spare findITerm $pin]
    [$spare findITerm $pin] connect $input
  }
  [$spare findITerm Y] connect $new
  $spare setDoNotTouch 1
}

# The fill port's offered and ready registers see the fill as not checked
# when the bit is set, so it is never offered and the ready rises after
# its check cycle. The loads of checking that reach only those two
# registers take the gated copy, and no other load may reach them.
proc reached_registers {net} {
  set found {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending current]
    if {[dict exists $seen [$current getName]]} continue
    dict set seen [$current getName] 1
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential]} {
        dict set found [$inst getName] 1
        continue
      }
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          lappend pending [$other getNet]
        }
      }
    }
  }
  return [dict keys $found]
}

set port_registers [list [[register {fill_valid$*}] getName] [[register {walk_fill_ready$*}] getName]]
set checked        [inv $checking_n checking]
set checked_n      [nand2 $checked $disable_n checking_enabled_n]
set moved {}
foreach iterm [$checking_n getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  if {[[$inst getMaster] isSequential] || [string match spare_* [$inst getName]]} continue
  set output ""
  foreach other [$inst getITerms] {
    if {[$other isOutputSignal]} {
      set output [$other getNet]
    }
  }
  if {$output eq "" || $output eq "NULL"} continue
  set reached [reached_registers $output]
  set others 0
  foreach name $reached {
    if {$name ni $port_registers} {
      incr others
    }
  }
  if {[llength $reached] && $others == 0} {
    $iterm disconnect
    $iterm connect $checked_n
    lappend moved [$inst getName]/[[$iterm getMTerm] getName]
  }
}
touch $checking_n
foreach iterm [$checking_n getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  if {[[$inst getMaster] isSequential] || [string match spare_* [$inst getName]]} continue
  foreach other [$inst getITerms] {
    if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
      foreach name [reached_registers [$other getNet]] {
        if {$name in $port_registers} {
          error "eco: [$inst getName] reaches $name and other registers from checking"
        }
      }
    }
  }
}
if {![llength $moved]} {
  error "eco: no load of checking reaches the offered and ready registers alone"
}
puts "eco: checking gated at [join $moved {, }]"

# ---------------------------------------------------------------- spares taken
set handle [open $report_dir/5_eco_spares.txt w]
puts $handle [format "%-22s %-22s %s" spare master "distance to its pins (um)"]
dict for {name distance} $used {
  puts $handle [format "%-22s %-22s %s" $name [[[instance $name] getMaster] getName] $distance]
}
close $handle
puts "eco: [dict size $used] spares taken, [dict size $touched] nets touched"

# ---------------------------------------------------------------- route
# The frozen layers of signoff/stlb_eco1.toml (V6 and up) are held: every
# untouched net's wire on M7 to M9 and the vias up to them is kept aside
# and put back after the route where the router redrew it (run r14: one
# VIA67 of a clock net). A wire that would then add markers stays as the
# router drew it, and the report names it.
set held_layers {M7 M8 M9}
dict for {name net} $touched {
  release_wire $net
}
set held [eco_hold_wires $touched $held_layers]
global_route -end_incremental -congestion_report_file $report_dir/5_eco_congestion.rpt
eco_route_details $report_dir/5_eco_drc.rpt $route_iterations
set kept [eco_restore_wires $held $held_layers $report_dir/5_eco_held_wires.txt]
if {[llength $kept]} {
  puts "eco: the router's wires stay on [join $kept {, }], which change the held layers"
}
check_antennas_clean $report_dir/5_eco_antennas.txt

if {![design_is_routed]} {
  error "the top has unrouted nets after ECO 1"
}
check_macros 0
check_supplies {VDD VSS}
save_stage $build_dir/5_eco.odb

# ---------------------------------------------------------------- timing
# The SDC finds the ring crossings from the netlist, so it is read again
# for the new register's data pin.
write_extracted_spef $build_dir/5_eco_after.spef
read_sdc_checked $sdc_func
read_corner_spef $build_dir/5_eco_after.spef $repair_corners
report_electrical $report_dir/5_eco_after.txt
report_corner_timing $report_dir/5_eco_timing.txt $repair_corners
