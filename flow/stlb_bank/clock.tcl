# ============================================================================
# clock.tcl
# Clock tree, SRAM clock pins, timing repair after the tree
# ============================================================================

source flow/lib/platform.tcl
source flow/lib/rc.tcl
source flow/lib/stage.tcl
source flow/lib/report.tcl
source flow/lib/corners.tcl
source flow/lib/clock_tree.tcl
source flow/lib/spares.tcl
source flow/stlb_bank/setup.tcl

set_thread_count 8
set repair_corners {SS FF}
open_stage_corners $build_dir/3_place.odb $repair_corners $flavours $macro_cells
read_sdc_checked $sdc_func
set_flow_rc $signal_layers $clock_layers
set_platform_dont_use
set block [ord::get_db_block]

# ---------------------------------------------------------------- SRAM clock pins off the tree
# The tree builder would give the SRAMs a macro tree of their own, clocked
# well ahead of the registers. Their clock pins are taken off the net here
# and joined to the register tree once it is built.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $macro_cells} {
    lappend srams $inst
  }
}
set sram_clock_pin clk
set clock_net [[[lindex $srams 0] findITerm $sram_clock_pin] getNet]
foreach sram $srams {
  set iterm [$sram findITerm $sram_clock_pin]
  if {[$iterm getNet] ne $clock_net} {
    error "[$sram getName]/$sram_clock_pin is not on [$clock_net getName]"
  }
  $iterm disconnect
}

set spare_flops [spares::unhook_flops]

# ---------------------------------------------------------------- tree
# Trees are built from the clock port and below the clock gates of the
# control and select registers. The 256 gates of the valid and pseudo-LRU
# rows drive their seven or eight flops directly: a tree below each would
# add two buffers to every row and about 800 buffers in all.
# Those gates are sized up from ICGx1, whose edge at eight flops is 78 ps at
# TT, over the clock slew limit of 60 ps.
set gate_fanout_limit 16
set row_gate          [[ord::get_db] findMaster ICGx3_ASAP7_75t_R]
set gate_nets         {}
set row_gates         0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {[llength [$gated getITerms]] - 1 > $gate_fanout_limit} {
    lappend gate_nets [$gated getName]
  } else {
    $inst swapMaster $row_gate
    incr row_gates
  }
}
puts "[llength $gate_nets] clock gates get a tree, $row_gates drive their flops"

# LVT buffers keep the insertion delay inside the specification's range at
# SS. Clock wires are estimated on M5 (set_flow_rc).
set clock_tag     L
set clock_buffers [lmap size {4 8 12} {format BUFx%d_ASAP7_75t_%s $size $clock_tag}]
repair_clock_inverters
clock_tree_synthesis \
  -clk_nets       [concat [$clock_net getName] $gate_nets] \
  -root_buf       BUFx12_ASAP7_75t_$clock_tag \
  -buf_list       $clock_buffers \
  -sink_clustering_enable \
  -no_obstruction_aware \
  -repair_clock_nets \
  -dont_use_dummy_load

# ---------------------------------------------------------------- gates with a tree
# The tree builder does not balance a listed gate's tree against its
# neighbours, and those registers, the port registers among them, came out
# about 50 ps after the mean at SS. Their gates are moved one level up the
# register tree to make up for it.
foreach name $gate_nets {
  set gate  [driver_of [$block findNet $name]]
  set iterm [$gate findITerm CLK]
  set upper [net_above [$iterm getNet]]
  $iterm disconnect
  $iterm connect $upper
}

# ---------------------------------------------------------------- SRAM clock pins on the tree
# Each SRAM gets a buffer of its own beside its clock pin, which takes
# 25 fF, as much as a leaf cluster. The buffer hangs two levels above the
# nearest leaf of the ungated tree. One level above, the SRAMs came out
# about 25 ps after the registers at SS, which shortens the read stage and
# adds hold buffers at the SRAM inputs.
set leaves {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} continue
  if {[drives_flops $output] && [ungated $inst $clock_net]} {
    lappend leaves $inst
  }
}
if {![llength $leaves]} {
  error "the ungated tree has no leaf buffer"
}

foreach sram $srams {
  set iterm  [$sram findITerm $sram_clock_pin]
  set leaf   [nearest_instance $leaves [pin_centre $iterm]]
  set feed   [net_above [[$leaf findITerm A] getNet]]
  set name   clkbuf_sram_[regsub -all {[^A-Za-z0-9]+} [$sram getName] _]
  set buffer [odb::dbInst_create $block [$leaf getMaster] $name]
  set net    [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation {*}[pin_centre $iterm]
  $buffer setPlacementStatus PLACED
}

spares::hook_flops $spare_flops

# ---------------------------------------------------------------- far sinks
# The tree builder leaves some of the scattered ungated registers up to
# 100 um from their buffer, with an edge of 78 ps at TT. Sinks farther than
# 25 um get a copy of their buffer nearby.
set sink_radius [expr {25 * [$block getDbUnitsPerMicron]}]
set copies 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [driver_of $net]
  if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
    incr copies [split_far_sinks $net $sink_radius clkbuf_near]
  }
}
global_connect
detailed_placement
puts "[llength $gate_nets] gates moved up, [llength $srams] SRAM clock pins joined, $copies buffers copied"

# ---------------------------------------------------------------- constraints with the tree
set ::clock_tree_built 1
read_sdc_checked $sdc_func
estimate_parasitics -placement
report_clock_insertion $report_dir/4_cts_insertion_tree.txt $repair_corners $macro_cells
report_clock_slew $report_dir/4_cts_clock_slew.txt $repair_corners 60

# ---------------------------------------------------------------- hold reserves
# The reserves in front of the SRAM pin edges must be soft by now, so that
# the hold buffers of the repair below can be legalized into them.
set hard 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    incr hard
  }
}
if {$hard} {
  error "$hard placement blockages are hard before hold repair"
}

# ---------------------------------------------------------------- repair
# Setup is repaired in functional mode. For hold, scan_en is left free so
# that the shift paths into every SI pin are repaired too.
repair_timing -setup -setup_margin 20 -repair_tns 100
unset_case_analysis [get_ports $scan_enable]
repair_timing -hold -hold_margin 10 -max_buffer_percent 20
set_case_analysis 0 [get_ports $scan_enable]
global_connect
detailed_placement
check_placement -verbose -report_file_name $report_dir/4_cts_check_placement.txt

# ---------------------------------------------------------------- reports
estimate_parasitics -placement
check_macros
check_supplies {VDD VSS}
check_constraints $report_dir/4_cts_check_setup.txt
report_clock_insertion $report_dir/4_cts_insertion.txt $repair_corners $macro_cells
report_corner_timing $report_dir/4_cts_timing.txt $repair_corners
report_cell_summary $report_dir/4_cts_cells.txt "clock tree"

save_stage $build_dir/4_cts.odb
