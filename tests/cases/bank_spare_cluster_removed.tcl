# level:  stlb_bank
# input:  placed
# expect: 27 spare clusters, planned 28
# Every cell of spare cluster c04, in the middle of the west channel, is
# removed.
set block [ord::get_db_block]
[$block findNet spare_c04_lo] setDoNotTouch 0
foreach inst [$block getInsts] {
  if {[string match spare_c04_* [$inst getName]]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
}
