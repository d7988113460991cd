# ============================================================================
# setup.tcl
# Settings of the stlb top level by flow stage
# ============================================================================

set design                 stlb
set build_dir              [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/stlb"}]
set views_dir              [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/stlb_views"}]
set report_dir             $build_dir/reports
set threads                4

# ---------------------------------------------------------------- libraries
# The first flavour gives the flops, ties and clock buffers.
set flavours               {RVT LVT SLVT}
set corner                 SS
set macro_cells            {}
set bank_cell              stlb_bank
set bank_lef               $views_dir/stlb_bank.lef
set bank_libs              [dict create SS $views_dir/stlb_bank_ss.lib FF $views_dir/stlb_bank_ff.lib \
                            TT $views_dir/stlb_bank_tt.lib]

# The back-end stages time the bank inputs against the bank's input budget
# (specification, section 13.3) through a copy of each view whose setup
# arcs are raised to it. The bank's own arcs are looser, because its
# input paths meet the budget with slack, so the top held them only to
# those arcs and reached the pins up to 703 ps after the bank's registers
# at SS (r10). Sign-off and the final reports read the views themselves.
set bank_input_budget      620
set bank_budget_libs       [dict create SS $views_dir/stlb_bank_ss.budget.lib FF $views_dir/stlb_bank_ff.budget.lib \
                            TT $views_dir/stlb_bank_tt.budget.lib]

# ---------------------------------------------------------------- synthesis
set library_files {
  rtl/stlb_pkg.sv
  rtl/lib/stlb_sram.sv
  rtl/lib/stlb_clock_gate.sv
  rtl/lib/stlb_sync.sv
}
set top_rtl_files          [lsort [glob -nocomplain rtl/top/*.sv]]
set bank_rtl_file          rtl/bank/stlb_bank.sv
set ways                   8
set abc_load_ff            4
set flop_dont_use          {DFFHQx4_ASAP7_75t_*}
set logic_dont_use         {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DLL* DHL* TIE* TAPCELL* FILLER* DECAP*}

# ---------------------------------------------------------------- constraints
set sdc_func               constraints/stlb.func.sdc
set sdc_shift              constraints/stlb.shift.sdc

# ---------------------------------------------------------------- floorplan
# Banks sit at the corners and the spine runs between the two columns. The
# north banks are lifted onto the common M4 and M6 grid (0.192 um), so that
# their pins land on top-level tracks.
set bank_instances {
  u_bank_nw {west north R0}
  u_bank_ne {east north MY}
  u_bank_sw {west south R0}
  u_bank_se {east south MY}
}
# The spine was planned at 36 um. There the L2 fill bus pins stood at one
# every two tracks over 16 um of each end, and detailed routing left 186
# markers in those fields, with the spine's south 10 um 76% full.
set spine_width            48.0
set bank_gap               10.0
set pin_track_grid         0.192
set site_width             0.054
set row_height             0.270

# Rows keep this far from a bank. Half the gap in y closes the rows of the
# channel between the north and south bank of a side.
set bank_row_halo_x        2.16
set bank_row_halo_y        [expr {$bank_gap / 2.0 + $row_height}]
set tap_distance           25

# ---------------------------------------------------------------- pins
# Segments of the spine's north and south edges, in um from the spine's
# west edge. Lookup ports face north, the rest south, and the L2 fill bus
# enters and leaves in the middle so that it runs straight up the spine.
set pin_layers_vertical    {M5 M7}
set pin_layers_horizontal  {M4 M6}
set pin_margin             1.0
set pin_strap_clearance    0.200
set north_pins {
  itlb        {0.0  11.0} {itlb_*}
  l2_fill_out {11.0 35.0} {l2_fill_out_*}
  dtlb        {35.0 46.0} {dtlb_*}
}
set south_pins {
  walk        {0.0  9.5}  {walk_fill_*}
  core        {9.5  11.5} {clk rst_n scan_en scan_in* scan_out*}
  l2_fill_in  {11.5 35.5} {l2_fill_in_*}
  ring        {35.5 37.5} {ring_*}
  tlbi        {37.5 46.0} {tlbi_*}
}

# ---------------------------------------------------------------- power grid
set rail_width             0.018
set spine_m7_width         0.288
set spine_m7_pitch         5.400
set spine_m7_margin        2.700
set m8_width               1.600
set m8_pitch               5.400
set m9_width               1.600
set m9_pitch               5.400
set cut_pitch_m6_m7        {0.080 0.080}
set cut_pitch_m7_m8        {0.080 0.080}
set cut_pitch_m8_m9        {0.114 0.114}

# Feeds of the top are the core's bumps, 16 um pads every 50 um for each
# rail (section 12 of the specification derives the grid from them).
set feed_pitch             50.0
set feed_pad               16.0
set feed_layer             M9

# The drop analysis of scripts/ir_steps.tcl takes sign-off's sheet and cut
# resistances (ohm a square, ohm a cut) and the bank's full power from its
# own sign-off run (r07).
set ir_volts               0.7
set bank_power_mw          60.72
set ir_resistance {
  M1 1.268  V1 17.2  M2 0.832  V2 17.2  M3 0.654  V3 17.2
  M4 0.487  V4 11.8  M5 0.463  V5 11.8  M6 0.380  V6 8.2
  M7 0.401  V7 8.2   M8 0.401  V8 6.3   M9 0.401
}

# ---------------------------------------------------------------- placement
set place_density          0.55
set slew_margin            20
set scan_chains {
  clk      {{scan_in[8] scan_out[8]}}
  ring_clk {{scan_in[9] scan_out[9]}}
}
set scan_enable            scan_en
set sync_first_stage       {*stage1*}
set scan_column            4.0
set worst_paths            10

# ---------------------------------------------------------------- spare cells
# Clusters for metal-only changes (specification, section 16): two columns
# of eight down the spine, x in um from the spine's west edge and y in um
# from the die's south edge. The south pair sits by the walker, ring and
# invalidation ports and gives each of its second flops to ring_clk, the
# middle rows serve the arbiter and the engine, and the north pair the
# lookup ports.
set spare_tag              R
set spare_mix {
  tie   TIELOx1  1
  flop  SDFHx1   2
  nand2 NAND2x1  3
  nor2  NOR2x1   3
  inv   INVx1    4
  xor2  XOR2x1   1
  aoi21 AOI21x1  1
  oai21 OAI21x1  1
  buf   BUFx2    1
}
set spare_clusters {}
set spare_number 0
foreach y {15.8 47.4 79.1 110.7 142.3 173.9 205.6 237.2} {
  foreach x {12.0 36.0} {
    set clocks [expr {$spare_number < 2 ? {clk ring_clk} : {clk clk}}]
    lappend spare_clusters [list [format c%02d $spare_number] $x $y $clocks]
    incr spare_number
  }
}
unset spare_number clocks

# ---------------------------------------------------------------- back end
set backend_threads        8
set repair_corners         {SS FF}
set report_corners         {SS FF TT}

# ---------------------------------------------------------------- clock tree
set port_buffer            BUFx2_ASAP7_75t_R

# Clocks route on M4 to M7 and are estimated on those layers.
set clock_layers           M4-M7
set clock_rc_layers        {M4 M5 M6 M7}
set clock_tag              L
set clock_buffer_sizes     {4 8 12}
set clock_slew_limit       60
set sink_radius            25.0

# Bank feeds are chosen for a feed buffer of about 30 ps at SS, from a tap
# at least 30 ps ahead of the target, and up to twelve trim buffers then
# bring each bank within 8 ps of the top's registers. The stage stops if a
# bank still ends farther than 30 ps.
set feed_delay_estimate    30
set feed_margin            30
set bank_balance_limit     30
set trim_tolerance         8
set trim_limit             12
set root_delay_limit       8

set setup_margin           20
set hold_margin            10
set hold_buffer_percent    20

# ---------------------------------------------------------------- routing
set signal_layers          M2-M7
# The flow's sessions load SS and FF together, so the port budgets count
# from one reference register chosen for both corners. At SS that cost the
# walker's input paths about 30 ps against sign-off, which times each
# corner alone, and the setup floor allows for it.
set route_setup_floor      -60.0
set route_hold_floor       -5.0
set route_iterations       10

# ---------------------------------------------------------------- ECO
# A back-end run on a shared machine may take fewer threads than the
# committed stages (BACKEND_THREADS, passed by make).
if {[info exists ::env(BACKEND_THREADS)]} {
  set backend_threads      $::env(BACKEND_THREADS)
}
# Drive repair estimates its own wires, which read lower than the
# extracted ones: at a 10% margin three nets to bank inputs stayed up to
# 6.5 ps over the 320 ps limit.
set eco_slew_margin        30
set eco_cap_margin         10
set eco_setup_margin       10

# Hold is repaired in functional mode, whose port budgets count from a
# reference register chosen for that mode, and the shift mode chooses its
# own. In the r09 evaluation an L2 fill input repaired to a 5 ps margin
# missed hold in shift mode at FF by 0.2 ps.
set eco_hold_margin        12
# Further rounds of the ECO stage, while after a round's extraction setup
# at SS is negative, hold at FF lies below the floor, a slew or capacitance
# limit is missed or its route left a marker.
set eco_hold_floor         3.0
set eco_extra_rounds       2
