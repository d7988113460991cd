# level:  stlb_bank
# input:  placed
# expect: of blockage at its pin edge
# Every placement blockage is removed, which leaves no hold reserve.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}
