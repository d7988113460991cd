# level:  stlb
# input:  placed
# expect: signal pin dtlb_req_id\[0\] is on M8
# The pin dtlb_req_id[0] is redrawn on M8, a supply layer.
set block [ord::get_db_block]
set bterm [$block findBTerm {dtlb_req_id[0]}]
set bpin [lindex [$bterm getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin [[ord::get_db_tech] findLayer M8] {*}$corners
$bpin setPlacementStatus PLACED
