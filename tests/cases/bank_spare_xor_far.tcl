# level:  stlb_bank
# input:  placed
# expect: no xor2 spare within 30.0 um of every logic cell
# The XOR2 spares of the west channel are moved into the east channel's
# clusters, which leaves the west bands out of reach of any XOR2.
set block [ord::get_db_block]
for {set index 0} {$index < 9} {incr index} {
  set west [$block findInst [format spare_c%02d_xor2_0 $index]]
  set east [$block findInst [format spare_c%02d_tie_0 [expr {$index + 9}]]]
  $west setPlacementStatus PLACED
  $west setLocation [lindex [$east getLocation] 0] [expr {[lindex [$east getLocation] 1] + 270}]
  $west setPlacementStatus FIRM
}
