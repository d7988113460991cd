# ============================================================================
# handoff_flat_netlist.tcl
# Flat netlist of the top with its banks
# ============================================================================

# Run as: HANDOFF_DIR=... openroad -exit scripts/handoff_flat_netlist.tcl
# Reads the hand-off's own top and bank netlists, so that the flat copy is
# the hierarchical set flattened.

source flow/lib/platform.tcl

set out_dir $::env(HANDOFF_DIR)/stlb

# ---------------------------------------------------------------- libraries
# The bank's abstract is not read: its netlist gives the bank's contents,
# and the link then flattens each instance into the top.
set reader [interp create]
$reader eval [list source flow/stlb_bank/setup.tcl]
set bank_flavours [$reader eval {set flavours}]
set bank_macros   [$reader eval {set macro_cells}]
set slow_corner   [$reader eval {set corner}]
interp delete $reader
source flow/stlb/setup.tcl
set all_flavours [lsort -unique [concat $flavours $bank_flavours]]

read_lef [platform_tech_lef]
foreach file [concat [platform_cell_lefs $all_flavours] [platform_macro_lefs $bank_macros]] {
  read_lef $file
}
suppress_message STA 1212
foreach file [concat [platform_cell_libs $slow_corner $all_flavours] [platform_macro_libs $bank_macros]] {
  read_liberty $file
}

# ---------------------------------------------------------------- netlists
read_verilog $::env(HANDOFF_DIR)/stlb_bank/stlb_bank.v
read_verilog $out_dir/stlb.v
link_design stlb

set block [ord::get_db_block]
set banks 0
foreach inst [$block getInsts] {
  if {[string match "u_bank_*/*" [$inst getName]]} {
    incr banks
  }
}
if {!$banks} {
  error "the flat top holds no cell of a bank"
}
write_verilog $out_dir/stlb_flat.v
puts "wrote $out_dir/stlb_flat.v: [llength [$block getInsts]] instances, $banks of them inside the banks"
