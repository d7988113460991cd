# level:  stlb_bank
# input:  placed
# expect: cells sit in the hold reserves
# A logic cell is moved into the reserve in front of the first macro pin edge.
set block [ord::get_db_block]
set box [[lindex [$block getBlockages] 0] getBBox]
foreach inst [$block getInsts] {
  if {[string match NAND2* [[$inst getMaster] getName]]} {
    $inst setLocation [$box xMin] [expr {[$box yMin] + 2700}]
    break
  }
}
