# level:  stlb
# input:  placed
# expect: the spine is 30.032 um wide, less than the 30.6 um its south pins need
# Both east banks are moved 18 um west, into the spine, which leaves it
# narrower than its south pins need.
set block [ord::get_db_block]
foreach name {u_bank_ne u_bank_se} {
  set inst [$block findInst $name]
  $inst setPlacementStatus PLACED
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x - 18000}] $y
  $inst setPlacementStatus FIRM
}
