# ============================================================================
# setup.tcl
# Settings of the stlb_bank partition by flow stage
# ============================================================================

set design               stlb_bank
set build_dir            [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/stlb_bank"}]
set report_dir           $build_dir/reports
set threads              4

# ---------------------------------------------------------------- libraries
# The first flavour gives the flops, ties and clock buffers.
set flavours             {RVT LVT SLVT}
set corner               SS
set macro_cells          {fakeram7_128x64}

# ---------------------------------------------------------------- synthesis
set rtl_files {
  rtl/stlb_pkg.sv
  rtl/lib/stlb_sram.sv
  rtl/lib/stlb_clock_gate.sv
  rtl/lib/stlb_sync.sv
}
lappend rtl_files {*}[lsort [glob -nocomplain rtl/bank/*.sv]]
set ways                 8
set abc_load_ff          4
set flop_dont_use        {DFFHQx4_ASAP7_75t_*}
set logic_dont_use       {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DLL* DHL* TIE* TAPCELL* FILLER* DECAP*}

# ---------------------------------------------------------------- constraints
set sdc_func             constraints/stlb_bank.func.sdc
set sdc_shift            constraints/stlb_bank.shift.sdc

# ---------------------------------------------------------------- floorplan
set utilization          0.53
set core_margin_x        0.864
set core_margin_y        1.080

# Macros sit with x on the site, M3 and M5 grids and y on the row and M4
# grids, so that every SRAM pin lies on an M4 track.
set macro_grid_x         0.432
set macro_grid_y         2.160
set channel_width        16.0
# Stacked SRAMs stand apart by one M4 and row grid step: abutted, the
# upper SRAM's pin lies 48 nm from the lower one's M4 obstruction, where
# the wide-metal rule needs 72 nm.
set macro_stack_gap      2.160
set spine_strip          24.0

# Column of each macro kind, west to east, with its orientation. Pins face
# the channel: R0 has them on the west edge, MY on the east edge.
set macro_columns {
  {tag  {0 1 2 3} MY}
  {data {0 1 2 3} R0}
  {tag  {4 5 6 7} MY}
  {data {4 5 6 7} R0}
}
set macro_kind_regex {
  tag  {tag}
  data {data}
}
set macro_way_regex      {\[([0-9]+)\\?\]}

# Rows stop this far from a macro. The strip in front of each pin edge is
# kept free of placed logic, so that hold buffers can later sit next to the
# pins: five BUFx2 for each of the 73 inputs take 27 um2 of its 47 um2.
set macro_row_halo       0.540
set hold_reserve         2.160
set tap_distance         25

# ---------------------------------------------------------------- spare cells
# Clusters for metal-only changes (specification, section 16): nine down
# the middle of each logic channel, three of them level with the gaps
# between stacked macros where logic also lies, and two columns of five in
# the spine strip, at the um of their centre. Every flop is clocked from
# the root clk net.
set spare_tag            R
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
set spare_rows_channel {7.0 21.0 35.6 47.5 59.4 71.3 83.2 97.5 112.0}
set spare_rows_strip   {12.0 36.0 60.0 84.0 108.0}
set spare_number 0
foreach x {25.64 75.26} {
  foreach y $spare_rows_channel {
    lappend spare_clusters [list [format c%02d $spare_number] $x $y {clk clk}]
    incr spare_number
  }
}
foreach x {106.2 118.3} {
  foreach y $spare_rows_strip {
    lappend spare_clusters [list [format c%02d $spare_number] $x $y {clk clk}]
    incr spare_number
  }
}
unset spare_number

# ---------------------------------------------------------------- pins
# Every pin is on the spine edge (east in R0) and keeps its height when the
# bank is mirrored, so R0 and MY instances meet the spine in one order.
# Groups are listed north to south. Each slot holds an M6 and an M4 place,
# and an M6 place beside a supply strap is passed over.
set pin_slot             0.384
set pin_m6_offset        0.196
set pin_group_gap        1
set pin_strap_clearance  0.100
set pin_groups {
  response     {rsp_hit rsp_error rsp_global rsp_size rsp_attr rsp_ppn large_held}
  request      {req_valid req_op req_set req_tag req_asid req_vmid req_regime req_global req_ppn req_attr req_size}
  clock_test   {clk rst_n bank_index scan_en scan_in scan_out}
  invalidation {tlbi_open tlbi_clear_all tlbi_kind tlbi_vpn tlbi_last_vpn tlbi_asid tlbi_vmid tlbi_regime}
}

# ---------------------------------------------------------------- power grid
set rail_width           0.018
set m5_width             0.120
set m5_spacing           0.072
set m5_pitch             5.400
set m5_offset            0.300
set m6_width             0.288
set m6_spacing           0.096
set m6_pitch             5.400
set m6_offset            0.513
set sram_m5_width        0.120
set sram_m5_pitch        2.700
set sram_m5_offset       1.000
set sram_grid_halo       0.0
set cut_pitch_m4_m5      {0.072 0.072}
set cut_pitch_m5_m6      {0.078 0.078}

# Top-level M7 straps over the bank, as offsets from the bank's north-south
# centre line. The set is symmetric, so R0 and MY instances meet the same
# straps, and the bank's drop analysis is fed only where they cross its M6
# straps. Straps alternate every 3.2 um (50 M7 tracks), so that each net
# has a strap within 3.2 um of every point, the SRAM columns at the
# bank's west edge included.
set top_m7_width         0.544
set top_m7_straps {}
for {set step -19} {$step <= 19} {incr step} {
  lappend top_m7_straps [expr {$step % 2 ? "VDD" : "VSS"}] [format %.1f [expr {$step * 3.2}]]
}

# ---------------------------------------------------------------- placement
set signal_layers        M2-M6
set clock_layers         M4-M6
set place_density        0.60
set scan_chains {
  clk {{scan_in[0] scan_out[0]} {scan_in[1] scan_out[1]}}
}
set scan_enable          scan_en
set sync_first_stage     {*stage1*}
set scan_column          4.0
