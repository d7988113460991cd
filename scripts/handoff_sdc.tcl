# ============================================================================
# handoff_sdc.tcl
# Constraints of one mode as applied to the final netlist
# ============================================================================

# Run as: HANDOFF_LEVEL=stlb_bank|stlb HANDOFF_MODE=func|shift HANDOFF_DB=... HANDOFF_DIR=...
#         openroad -exit scripts/handoff_sdc.tcl

source flow/lib/platform.tcl
source flow/lib/stage.tcl

set level    $::env(HANDOFF_LEVEL)
set mode     $::env(HANDOFF_MODE)
set database $::env(HANDOFF_DB)
set out_dir  $::env(HANDOFF_DIR)/$level

# ---------------------------------------------------------------- level settings
# Each level's setup is read in its own interpreter, so that the two never
# mix in this one.
set reader [interp create]
$reader eval [list source flow/$level/setup.tcl]
set flavours    [$reader eval {set flavours}]
set macro_cells [$reader eval {set macro_cells}]
set sdc_file    [$reader eval [list set sdc_$mode]]
set slow_corner [$reader eval {set corner}]
interp delete $reader

# ---------------------------------------------------------------- design
# The reference pins that the port budgets count from are found on the
# built tree at the slow corner. The bank's slow view stands in for its
# instances at the top.
open_stage $database $slow_corner $flavours $macro_cells
if {$level eq "stlb"} {
  read_liberty $::env(HANDOFF_DIR)/stlb_bank/stlb_bank_[string tolower $slow_corner].lib
}
if {[[ord::get_db_block] getName] ne $level} {
  error "$database holds [[ord::get_db_block] getName], not $level"
}

# The parasitics come first. The budgets' reference pins are the registers
# nearest the mean clock arrival, and read ahead of the parasitics the SDC
# picks them on estimated clock wires.
read_spef [file rootname $database].spef
set ::clock_tree_built 1
read_sdc $sdc_file

# ---------------------------------------------------------------- constraints
file mkdir $out_dir
set sdc_out $out_dir/$level.$mode.sdc
write_sdc -digits 4 $sdc_out
puts "wrote $sdc_out from $sdc_file"
