# level:  stlb
# input:  placed
# expect: cells in the west channel
# One buffer is moved into the channel between the two west banks.
set block [ord::get_db_block]
set south [[$block findInst u_bank_sw] getBBox]
foreach inst [$block getInsts] {
  if {[string match BUF* [[$inst getMaster] getName]]} {
    $inst setLocation 50000 [expr {[$south yMax] + 2700}]
    break
  }
}
