# level:  stlb_bank
# input:  placed
# expect: pin rsp_hit is on M5
# The pin rsp_hit is moved to the north edge on M5.
set block [ord::get_db_block]
set bterm [$block findBTerm rsp_hit]
foreach bpin [$bterm getBPins] {
  odb::dbBPin_destroy $bpin
}
set die [$block getDieArea]
set x [expr {[$die xMax] / 2}]
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin [[ord::get_db_tech] findLayer M5] $x [expr {[$die yMax] - 240}] [expr {$x + 24}] [$die yMax]
$bpin setPlacementStatus PLACED
