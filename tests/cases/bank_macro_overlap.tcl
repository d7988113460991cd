# level:  stlb_bank
# input:  placed
# expect: overlaps
# The tag macro of way 1 is moved half its height down, onto way 0.
set inst [[ord::get_db_block] findInst {g_way\[1\].u_tag_ram.u_macro}]
$inst setPlacementStatus PLACED
lassign [$inst getLocation] x y
$inst setLocation $x [expr {$y - [[$inst getMaster] getHeight] / 2}]
$inst setPlacementStatus FIRM
