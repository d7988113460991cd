# ============================================================================
# stlb_bank.func.sdc
# Bank constraints in functional mode, ps and fF
# ============================================================================

# ---------------------------------------------------------------- clock
create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------- mode
# Shift is off in functional mode, so every scan flop takes D and the clock
# gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# ---------------------------------------------------------------- variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so its delays carry 10% at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_128x64]

# ---------------------------------------------------------------- port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ---------------------------------------------------------------- port budgets
# One set of budgets holds in all four placed contexts of the bank.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# slot request
set_input_delay  {*}$outside -max 620 [get_ports {req_*}]
set_input_delay  {*}$outside -min 0   [get_ports {req_*}]

# open invalidation
set_input_delay  {*}$outside -max 620 [get_ports {tlbi_*}]
set_input_delay  {*}$outside -min 0   [get_ports {tlbi_*}]

# staged reset and bank number tie
set_input_delay  {*}$outside -max 620 [get_ports {rst_n bank_index*}]
set_input_delay  {*}$outside -min 0   [get_ports {rst_n bank_index*}]

# scan
set_input_delay  {*}$outside -max 620 [get_ports {scan_en scan_in*}]
set_input_delay  {*}$outside -min 0   [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 700 [get_ports {scan_out*}]
set_output_delay {*}$outside -min 0   [get_ports {scan_out*}]

# lookup response
# Outputs must leave within 250 ps of the mean arrival, so they see the rest
# of the cycle after the setup uncertainty (1,111 - 35 - 250 ps) as outside
# delay. The top's side of these paths is held to 700 ps by its own SDC.
set_output_delay {*}$outside -max 826 [get_ports {rsp_*}]
set_output_delay {*}$outside -min 0   [get_ports {rsp_*}]

# status
set_output_delay {*}$outside -max 826 [get_ports large_held]
set_output_delay {*}$outside -min 0   [get_ports large_held]
