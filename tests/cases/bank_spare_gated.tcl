# level:  stlb_bank
# input:  placed
# expect: spare spare_c20_flop_0 is clocked behind a clock gate
# A spare flop is moved onto the output of a clock gate.
set block [ord::get_db_block]
set flop [$block findInst spare_c20_flop_0]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    break
  }
}
set clock [$flop findITerm CLK]
$clock disconnect
$clock connect $gated
