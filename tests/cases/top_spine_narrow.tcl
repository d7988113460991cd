# level:  stlb
# input:  placed
# expect: the spine is 30.000 um wide
# Both east banks are moved 6 um west, into the spine.
set block [ord::get_db_block]
foreach name {u_bank_ne u_bank_se} {
  set inst [$block findInst $name]
  $inst setPlacementStatus PLACED
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x - 6000}] $y
  $inst setPlacementStatus FIRM
}
