# level:  stlb
# input:  placed
# expect: u_bank_ne has orientation R0, planned MY
# The north-east bank is placed unmirrored, with its pins away from the spine.
set inst [[ord::get_db_block] findInst u_bank_ne]
$inst setPlacementStatus PLACED
set box [$inst getBBox]
set x [$box xMin]
set y [$box yMin]
$inst setOrient R0
$inst setLocation $x $y
$inst setPlacementStatus FIRM
