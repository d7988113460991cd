# level:  stlb_bank
# input:  placed
# expect: u_tag_ram.u_macro stands at x = 20.864 um, off its column 0
# The tag macro of way 2 is moved 20 um east, into the west channel.
set inst [[ord::get_db_block] findInst {g_way\[2\].u_tag_ram.u_macro}]
$inst setPlacementStatus PLACED
lassign [$inst getLocation] x y
$inst setLocation [expr {$x + 20000}] $y
$inst setPlacementStatus FIRM
