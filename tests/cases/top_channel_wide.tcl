# level:  stlb
# input:  placed
# expect: the west channel is 13.176 um high
# Both north banks are moved 3 um north, which widens the channels to 13.1 um.
set block [ord::get_db_block]
foreach name {u_bank_nw u_bank_ne} {
  set inst [$block findInst $name]
  $inst setPlacementStatus PLACED
  lassign [$inst getLocation] x y
  $inst setLocation $x [expr {$y + 3000}]
  $inst setPlacementStatus FIRM
}
