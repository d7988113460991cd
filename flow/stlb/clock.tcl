# ============================================================================
# clock.tcl
# Clock tree, bank balance and timing repair of stlb
# ============================================================================

source flow/lib/platform.tcl
source flow/lib/rc.tcl
source flow/lib/stage.tcl
source flow/lib/report.tcl
source flow/lib/corners.tcl
source flow/lib/clock_tree.tcl
source flow/lib/block_latency.tcl
source flow/lib/spares.tcl
source flow/stlb/setup.tcl

set_thread_count $backend_threads
open_stage_corners $build_dir/3_place.odb $repair_corners $flavours $macro_cells
foreach corner $repair_corners {
  read_liberty -corner $corner [dict get $bank_budget_libs $corner]
}
read_sdc_checked $sdc_func
set_flow_rc $signal_layers $clock_layers
set_wire_rc -clock -layers $clock_rc_layers
set_platform_dont_use

set block [ord::get_db_block]

# ---------------------------------------------------------------- port buffers
# Every port meets a buffer of its own, as sign-off requires. The scan
# enable is freed for the command, which passes over a port under case
# analysis.
unset_case_analysis [get_ports $scan_enable]
buffer_ports -inputs -outputs -buffer_cell $port_buffer
set_case_analysis 0 [get_ports $scan_enable]

# The command puts each buffer at its port. Left there, the input
# buffers and the hold buffers behind them filled the south end of the
# spine to 80% and global routing sent nets round the die edge. Each input
# buffer is moved to the centre of its loads instead.
set moved 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} continue
  set loads [[$bterm getNet] getITerms]
  if {[llength $loads] != 1} continue
  set buffer [[lindex $loads 0] getInst]
  if {[[$buffer getMaster] getName] ne $port_buffer} continue
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [pin_centre $iterm] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  if {$count} {
    $buffer setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    incr moved
  }
}
puts "$moved input buffers moved to their loads"
detailed_placement

# ---------------------------------------------------------------- root buffer at the port
# The clock port sits at the spine's south end, 120 um from the middle
# where the tree builder puts its root. A buffer at the port spares the
# modelled port driver that wire, about 50 ps at SS.
set clock_buffers [lmap size $clock_buffer_sizes {format BUFx%d_ASAP7_75t_%s $size $clock_tag}]
set root_master   [[ord::get_db] findMaster [lindex $clock_buffers end]]
set clock_port    [$block findBTerm clk]
set port_net      [$clock_port getNet]
set root          [odb::dbInst_create $block $root_master clkbuf_port]
set root_net      [odb::dbNet_create $block clk_port]
$root_net setSigType CLOCK
foreach iterm [$port_net getITerms] {
  $iterm disconnect
  $iterm connect $root_net
}
[$root findITerm A] connect $port_net
[$root findITerm Y] connect $root_net
set port_box [$clock_port getBBox]
$root setLocation [$port_box xMin] [$port_box yMax]
$root setPlacementStatus PLACED

# ---------------------------------------------------------------- bank clock pins off the tree
# The tree builder would put the banks and clock gates on one macro tree
# and delay the register tree behind it. The bank pins are taken off here
# and fed once the register tree is built.
set bank_pins {}
foreach name [dict keys $bank_instances] {
  set iterm [[$block findInst $name] findITerm clk]
  if {[$iterm getNet] ne $root_net} {
    error "$name/clk is not on the clock net"
  }
  $iterm disconnect
  lappend bank_pins $iterm
}

set spare_flops [spares::unhook_flops]

# ---------------------------------------------------------------- tree
repair_clock_inverters
clock_tree_synthesis \
  -root_buf       [lindex $clock_buffers end] \
  -buf_list       $clock_buffers \
  -sink_clustering_enable \
  -repair_clock_nets \
  -dont_use_dummy_load
global_connect
detailed_placement

# The tree's double-spacing rule also lands on a port's own net where no
# buffer stands at the port. At ring_clk, whose neighbours sit one track
# away on the edge, the router then left an M7 spacing marker at the pin
# (first r11 trial). Port nets are routed at the default rule.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] eq "CLOCK" && [$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    puts "[$net getName]: default rule at the port"
  }
}

spares::hook_flops $spare_flops

# ---------------------------------------------------------------- far sinks
# Registers left far from their leaf buffer saw a clock edge of 62 ps at
# TT, over the 60 ps limit. Sinks farther than the radius get a copy of
# their buffer nearby, at the same depth.
set radius [expr {round($sink_radius * [$block getDbUnitsPerMicron])}]
set copies 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [driver_of $net]
  if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
    set made [split_far_sinks $net $radius clkbuf_near]
    if {$made} {
      puts "[$net getName]: $made copies of [$driver getName] for far sinks"
    }
    incr copies $made
  }
}
puts "$copies buffer copies for far sinks"
global_connect
detailed_placement

set ::clock_tree_built 1
read_sdc_checked $sdc_func
estimate_parasitics -placement

# ---------------------------------------------------------------- bank feeds
# Each bank pin gets a buffer beside it, fed from the net of the ungated
# tree whose edge, one buffer later, plus the bank's insertion from its
# view, comes closest to the mean arrival at the top's registers at SS.
# The first choice assumes a feed delay, the second uses the one found.
set balance_corner [lindex $repair_corners 0]
set bank_inside    [view_insertion [dict get $bank_libs $balance_corner] clk]
set feed_master    [[ord::get_db] findMaster [lindex $clock_buffers 1]]

set feed_points [list $root_net [clock_arrival [get_pins clkbuf_port/Y] $balance_corner]]
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} continue
  if {[ungated $inst $root_net]} {
    lappend feed_points $output [clock_arrival [get_pins [$inst getName]/Y] $balance_corner]
  }
}

# The latest tap that is earlier than the target by the feed margin, since
# a bank fed early can be trimmed with buffers and one fed late cannot. The
# margin covers the tap's own slowing once the feed's wire loads it.
proc nearest_feed {feed_points target} {
  set best ""
  foreach {net arrival} $feed_points {
    if {$arrival > $target - $::feed_margin} continue
    if {$best eq "" || $arrival > $best_arrival} {
      set best         $net
      set best_arrival $arrival
    }
  }
  if {$best eq ""} {
    set best [lindex $feed_points 0]
  }
  return $best
}

set feeds {}
foreach iterm $bank_pins {
  set name   clkbuf_bank_[[$iterm getInst] getName]
  set buffer [odb::dbInst_create $block $feed_master $name]
  set net    [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation {*}[pin_centre $iterm]
  $buffer setPlacementStatus PLACED
  dict set feeds $name $feed_delay_estimate
}
foreach round {estimate measured} {
  set mean [register_mean_arrival clk $balance_corner]
  foreach iterm $bank_pins {
    set name   clkbuf_bank_[[$iterm getInst] getName]
    set input  [[$block findInst $name] findITerm A]
    set source [nearest_feed $feed_points [expr {$mean - $bank_inside - [dict get $feeds $name]}]]
    if {[$input getNet] ne $source} {
      $input disconnect
      $input connect $source
    }
  }
  detailed_placement
  estimate_parasitics -placement
  foreach iterm $bank_pins {
    set name  clkbuf_bank_[[$iterm getInst] getName]
    set input [sta::get_full_name [get_pins $name/A]]
    set delay [expr {[clock_arrival [get_pins [[$iterm getInst] getName]/clk] $balance_corner] -
                     [clock_arrival [get_pins $input] $balance_corner]}]
    dict set feeds $name $delay
  }
}
foreach iterm $bank_pins {
  set name   clkbuf_bank_[[$iterm getInst] getName]
  set source [[[$block findInst $name] findITerm A] getNet]
  puts [format "%s fed from %s, %.1f ps through the feed at %s" [[$iterm getInst] getName] \
    [$source getName] [dict get $feeds $name] $balance_corner]
}

# ---------------------------------------------------------------- register tree delay
# A feed loads its tap with a long wire, so a bank can end late even from
# the earliest tap that the choice above saw. Such banks are fed from the
# root net instead, and the registers' tree is then delayed by buffers
# between the root net and its other loads until no bank is late. In the
# first r11 trial the north banks ended 34 ps late at SS from the tree's
# first taps.
proc latest_bank {bank_pins bank_inside corner} {
  set mean  [register_mean_arrival clk $corner]
  set worst -1e9
  foreach iterm $bank_pins {
    set late [expr {[clock_arrival [get_pins [[$iterm getInst] getName]/clk] $corner] + $bank_inside - $mean}]
    set worst [expr {max($worst, $late)}]
  }
  return $worst
}

set late [latest_bank $bank_pins $bank_inside $balance_corner]
if {$late > $trim_tolerance} {
  foreach iterm $bank_pins {
    set input [[$block findInst clkbuf_bank_[[$iterm getInst] getName]] findITerm A]
    if {[$input getNet] ne $root_net} {
      $input disconnect
      $input connect $root_net
    }
  }
  estimate_parasitics -placement
  set late [latest_bank $bank_pins $bank_inside $balance_corner]
  puts [format "banks fed from the root net, latest %.1f ps after the registers' mean" $late]
}
set delay_master [[ord::get_db] findMaster [lindex $clock_buffers 0]]
for {set step 1} {$late > $trim_tolerance && $step <= $root_delay_limit} {incr step} {
  set delay [odb::dbInst_create $block $delay_master clkbuf_root_delay$step]
  set net   [odb::dbNet_create $block clk_root_delay$step]
  $net setSigType CLOCK
  foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal] || [string match clkbuf_bank_* [[$iterm getInst] getName]]} continue
    $iterm disconnect
    $iterm connect $net
  }
  [$delay findITerm A] connect $root_net
  [$delay findITerm Y] connect $net
  $delay setLocation [$port_box xMin] [$port_box yMax]
  $delay setPlacementStatus PLACED
  detailed_placement
  estimate_parasitics -placement
  set late [latest_bank $bank_pins $bank_inside $balance_corner]
  puts [format "register tree delayed by %d buffers, latest bank %.1f ps after the registers' mean" $step $late]
}

# ---------------------------------------------------------------- feed trim
# The tree's taps stand some 30 to 60 ps apart, so a bank fed from the
# latest tap ahead of its target is early by up to that gap. Buffers ahead
# of its feed buffer add delay until it is within the trim tolerance.
set trim_master [[ord::get_db] findMaster [lindex $clock_buffers 0]]
foreach iterm $bank_pins {
  set bank [[$iterm getInst] getName]
  set name clkbuf_bank_$bank
  for {set step 1} {$step <= $trim_limit} {incr step} {
    set mean  [register_mean_arrival clk $balance_corner]
    set early [expr {$mean - $bank_inside - [clock_arrival [get_pins $bank/clk] $balance_corner]}]
    if {$early <= $trim_tolerance} break
    set input [[$block findInst $name] findITerm A]
    set trim  [odb::dbInst_create $block $trim_master ${name}_trim$step]
    set net   [odb::dbNet_create $block ${name}_trim${step}_clk]
    $net setSigType CLOCK
    [$trim findITerm A] connect [$input getNet]
    [$trim findITerm Y] connect $net
    $input disconnect
    $input connect $net
    $trim setLocation {*}[pin_centre $iterm]
    $trim setPlacementStatus PLACED
    detailed_placement
    estimate_parasitics -placement
  }
  puts [format "%s edge %.1f ps from the registers' mean after %d trim buffers" $bank \
    [expr {-$early}] [expr {$step - 1}]]
}
global_connect

# The timer finds the clock network when the SDC is read, so the SDC is
# read again with the feeds joined. Otherwise check_setup reports the bank
# clock pins unclocked.
read_sdc_checked $sdc_func
estimate_parasitics -placement

report_clock_insertion $report_dir/4_cts_insertion_tree.txt $repair_corners [list $bank_cell]
report_clock_slew $report_dir/4_cts_clock_slew.txt $repair_corners $clock_slew_limit

# A bank whose registers are clocked far from the top's registers takes
# that offset out of every budget at its pins, so the stage stops.
set offset [report_block_balance $report_dir/4_cts_bank_balance.txt $repair_corners clk \
  $bank_cell clk $bank_libs]
if {abs($offset) > $bank_balance_limit} {
  error "bank registers are clocked [format %.1f $offset] ps from the top's, over $bank_balance_limit ps"
}

# ---------------------------------------------------------------- repair
# Setup is repaired in functional mode. For hold, scan_en is left free so
# that the shift paths into every SI pin are repaired too.
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal
unset_case_analysis [get_ports $scan_enable]
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin \
  -max_buffer_percent $hold_buffer_percent
set_case_analysis 0 [get_ports $scan_enable]
global_connect
detailed_placement
check_placement -verbose -report_file_name $report_dir/4_cts_check_placement.txt

# ---------------------------------------------------------------- reports
estimate_parasitics -placement
check_macros 0
check_supplies {VDD VSS}
check_constraints $report_dir/4_cts_check_setup.txt
report_clock_insertion $report_dir/4_cts_insertion.txt $repair_corners [list $bank_cell]
report_corner_timing $report_dir/4_cts_timing.txt $repair_corners
report_cell_summary $report_dir/4_cts_cells.txt "clock tree"

save_stage $build_dir/4_cts.odb
