# ============================================================================
# stlb.shift.sdc
# Scan shift mode constraints of the stlb top level
# ============================================================================

# Times in ps, capacitances in fF, as in the ASAP7 Liberty.

# ---------------------------------------------------------------- clocks
set core_period  10000
set ring_period  10000

create_clock -name clk      -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ---------------------------------------------------------------- mode
# Shift mode holds the scan enable high, which selects the scan input of
# every scan flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# Both resets are held inactive while the chains shift. With the scan
# enable high no flop samples its functional input, so a reset would have
# no effect in this mode anyway.
set_case_analysis 1 [get_ports {rst_n ring_rst_n}]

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

# ---------------------------------------------------------------- ports, clk
# Every port has 40% of the shift period outside. Scan chains 0 to 8 run on
# clk and chain 9 on ring_clk, as does the register ring.
set shift_budget 4000
set core_in  [get_ports -filter "direction == input" {itlb_* dtlb_* walk_* tlbi_* l2_fill_in_* rst_n scan_en
                                                     scan_in[0] scan_in[1] scan_in[2] scan_in[3]
                                                     scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set core_out [get_ports -filter "direction == output" {itlb_* dtlb_* walk_* tlbi_* l2_fill_out_*
                                                      scan_out[0] scan_out[1] scan_out[2] scan_out[3]
                                                      scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set_input_delay  {*}$core_clock -max $shift_budget $core_in
set_input_delay  {*}$core_clock -min 0             $core_in
set_output_delay {*}$core_clock -max $shift_budget $core_out
set_output_delay {*}$core_clock -min 0             $core_out

# ---------------------------------------------------------------- ports, ring_clk
set ring_in  [get_ports {ring_in_* ring_rst_n scan_in[9]}]
set ring_out [get_ports {ring_out_* scan_out[9]}]
set_input_delay  {*}$ring_clock -max $shift_budget $ring_in
set_input_delay  {*}$ring_clock -min 0             $ring_in
set_output_delay {*}$ring_clock -max $shift_budget $ring_out
set_output_delay {*}$ring_clock -min 0             $ring_out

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
set crossing_bound 1111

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
