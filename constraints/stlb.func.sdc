# ============================================================================
# stlb.func.sdc
# Functional mode constraints of the stlb top level
# ============================================================================

# Times in ps, capacitances in fF, as in the ASAP7 Liberty.

# ---------------------------------------------------------------- clocks
set core_period  1111
set ring_period  4000

create_clock -name clk      -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ---------------------------------------------------------------- mode
# Functional mode holds the scan enable low, which selects the functional
# data input of every scan flop and the functional enable of every gate.
set_case_analysis 0 [get_ports scan_en]

# ---------------------------------------------------------------- derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macro has a typical view only, so its arcs carry 10% at every
# corner. Only the flat timing of both levels loads that view.
set sram_cells [get_lib_cells -quiet */fakeram7_128x64]
if {[llength $sram_cells]} {
  set_timing_derate -early 0.90 -cell_delay $sram_cells
  set_timing_derate -late  1.10 -cell_delay $sram_cells
}

# ---------------------------------------------------------------- environment
set_load 4 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

proc port_group {direction patterns} {
  return [get_ports -filter "direction == $direction" $patterns]
}

# ---------------------------------------------------------------- lookup ports, clk
set lookup_in  [port_group input  {itlb_* dtlb_*}]
set lookup_out [port_group output {itlb_* dtlb_*}]
set_input_delay  {*}$core_clock -max 445 $lookup_in
set_input_delay  {*}$core_clock -min 0   $lookup_in
set_output_delay {*}$core_clock -max 445 $lookup_out
set_output_delay {*}$core_clock -min 0   $lookup_out

# ---------------------------------------------------------------- walker fill port, clk
set walk_in  [port_group input  {walk_*}]
set walk_out [port_group output {walk_*}]
set_input_delay  {*}$core_clock -max 555 $walk_in
set_input_delay  {*}$core_clock -min 0   $walk_in
set_output_delay {*}$core_clock -max 555 $walk_out
set_output_delay {*}$core_clock -min 0   $walk_out

# ---------------------------------------------------------------- invalidation port, clk
set tlbi_in  [port_group input  {tlbi_*}]
set tlbi_out [port_group output {tlbi_*}]
set_input_delay  {*}$core_clock -max 610 $tlbi_in
set_input_delay  {*}$core_clock -min 0   $tlbi_in
set_output_delay {*}$core_clock -max 610 $tlbi_out
set_output_delay {*}$core_clock -min 0   $tlbi_out

# ---------------------------------------------------------------- L2 fill bus, clk
set fill_in  [port_group input  {l2_fill_in_*}]
set fill_out [port_group output {l2_fill_out_*}]
set_input_delay  {*}$core_clock -max 500 $fill_in
set_input_delay  {*}$core_clock -min 0   $fill_in
set_output_delay {*}$core_clock -max 500 $fill_out
set_output_delay {*}$core_clock -min 0   $fill_out

# ---------------------------------------------------------------- resets and scan, clk
# Scan chains 0 to 8 run on clk and chain 9 on ring_clk. Both resets are
# asynchronous and take clk as their reference, so that half its period
# outside still leaves room within the reset bound below. Half of the ring
# period would exceed that bound.
set core_half     [expr {$core_period / 2.0}]
set core_misc_in  [get_ports {rst_n ring_rst_n scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3]
                              scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set core_misc_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
                              scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set_input_delay  {*}$core_clock -max $core_half $core_misc_in
set_input_delay  {*}$core_clock -min 0          $core_misc_in
set_output_delay {*}$core_clock -max $core_half $core_misc_out
set_output_delay {*}$core_clock -min 0          $core_misc_out

# ---------------------------------------------------------------- register ring, ring_clk
set ring_in  [get_ports {ring_in_* scan_in[9]}]
set ring_out [get_ports {ring_out_* scan_out[9]}]
set_input_delay  {*}$ring_clock -max 2000 $ring_in
set_input_delay  {*}$ring_clock -min 0    $ring_in
set_output_delay {*}$ring_clock -max 2000 $ring_out
set_output_delay {*}$ring_clock -min 0    $ring_out

# ---------------------------------------------------------------- asynchronous resets
# Each reset input reaches only the first stage of its synchronizer, found
# here from the port's fan-out.
proc reset_first_stage {port} {
  set stages [get_fanout -from [get_ports $port] -endpoints_only -flat]
  if {![llength $stages]} {
    error "$port reaches no register"
  }
  foreach pin $stages {
    if {![string match {*u_sync.stage1*} [get_full_name $pin]]} {
      error "$port reaches [get_full_name $pin], which is no synchronizer first stage"
    }
  }
  return $stages
}

set core_reset_stage [reset_first_stage rst_n]
set ring_reset_stage [reset_first_stage ring_rst_n]
set reset_bound      $core_period

# rst_n is asynchronous to clk and is resolved by a two-flop synchronizer,
# so its path needs only a bound on its delay and no hold check.
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports rst_n] -to $core_reset_stage
set_false_path -hold -from [get_ports rst_n] -to $core_reset_stage

# ring_rst_n is asynchronous to both clocks and is resolved by the ring
# node's own reset synchronizer.
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports ring_rst_n] -to $ring_reset_stage
set_false_path -hold -from [get_ports ring_rst_n] -to $ring_reset_stage

# ---------------------------------------------------------------- ring crossing
# Registers of one clock whose data is captured by registers of the other,
# split into synchronizer first stages and the handshake's data bus.
proc crossing {launch_clock capture_clock} {
  set capture {}
  foreach pin [all_registers -clock $capture_clock -data_pins] {
    dict set capture [get_full_name $pin] $pin
  }
  set launch_regs {}
  foreach cell [all_registers -clock $launch_clock] {
    dict set launch_regs [get_full_name $cell] $cell
  }

  set sync_pins {}
  set data_pins {}
  set reached [get_fanout -from [all_registers -clock $launch_clock -output_pins] -endpoints_only -flat]
  foreach pin $reached {
    set name [get_full_name $pin]
    if {![dict exists $capture $name]} continue
    if {[string match {*u_sync.stage1*} $name]} {
      lappend sync_pins $pin
    } else {
      lappend data_pins $pin
    }
  }
  if {![llength $sync_pins]} {
    error "no synchronizer captures $launch_clock data on $capture_clock"
  }

  set result {}
  foreach pins [list $sync_pins $data_pins] {
    set launch {}
    if {[llength $pins]} {
      foreach cell [get_cells -of_objects [get_fanin -to $pins -startpoints_only -flat]] {
        if {[dict exists $launch_regs [get_full_name $cell]]} {
          lappend launch $cell
        }
      }
    }
    lappend result $launch $pins
  }
  return $result
}

lassign [crossing ring_clk clk] req_launch req_sync req_data_launch req_data
lassign [crossing clk ring_clk] ack_launch ack_sync ack_data_launch ack_data
set crossing_bound $core_period

# The ring node's request level (access_req) is asynchronous to clk and is
# resolved by the register block's synchronizer, so it keeps only a bound.
set_max_delay $crossing_bound -ignore_clock_latency -from $req_launch -to $req_sync
set_false_path -hold -from $req_launch -to $req_sync

# Acknowledge and core-ready levels are asynchronous to ring_clk and are
# resolved by the ring node's synchronizer.
set_max_delay $crossing_bound -ignore_clock_latency -from $ack_launch -to $ack_sync
set_false_path -hold -from $ack_launch -to $ack_sync

# Write flag, address and write data are held by the ring node from before
# the request rises until the acknowledge is seen, so the register block
# samples them at least two clk cycles after they settle. The bound keeps
# their delay under that of the request's synchronizer.
set_max_delay $crossing_bound -ignore_clock_latency -from $req_data_launch -to $req_data
set_false_path -hold -from $req_data_launch -to $req_data

# The result is loaded with the acknowledge and held until the next access,
# and the ring node reads it only after the acknowledge has passed its
# synchronizer, so it too needs only a bound.
set_max_delay $crossing_bound -ignore_clock_latency -from $ack_data_launch -to $ack_data
set_false_path -hold -from $ack_data_launch -to $ack_data
