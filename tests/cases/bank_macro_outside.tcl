# level:  stlb_bank
# input:  placed
# expect: lies outside the core
# The data macro of way 4 is moved past the north edge of the core.
set block [ord::get_db_block]
set inst [$block findInst {g_way\[4\].u_data_ram.u_macro}]
$inst setPlacementStatus PLACED
lassign [$inst getLocation] x y
$inst setLocation $x [expr {[[$block getCoreArea] yMax] - 10000}]
$inst setPlacementStatus FIRM
