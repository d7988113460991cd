# level:  stlb
# input:  placed
# expect: pin itlb_req_valid is on the south edge, planned north
# The lookup pin itlb_req_valid is moved to the south edge at the same x.
set block [ord::get_db_block]
set bterm [$block findBTerm itlb_req_valid]
set bpin [lindex [$bterm getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set x0 [$box xMin]
set x1 [$box xMax]
set height [expr {[$box yMax] - [$box yMin]}]
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer $x0 0 $x1 $height
$bpin setPlacementStatus PLACED
