# level:  stlb_bank
# input:  placed
# expect: off the centre of the east edge
# The whole pin field is moved 10 um south.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    set boxes [lmap box [$bpin getBoxes] {list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    foreach box $boxes {
      lassign $box layer x0 y0 x1 y1
      odb::dbBox_create $bpin $layer $x0 [expr {$y0 - 10000}] $x1 [expr {$y1 - 10000}]
    }
    $bpin setPlacementStatus PLACED
  }
}
