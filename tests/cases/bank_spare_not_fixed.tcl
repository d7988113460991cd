# level:  stlb_bank
# input:  placed
# expect: spare spare_c10_nand2_1 is PLACED, not fixed
# One spare is left movable.
set block [ord::get_db_block]
[$block findInst spare_c10_nand2_1] setPlacementStatus PLACED
