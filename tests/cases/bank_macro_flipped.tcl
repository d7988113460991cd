# level:  stlb_bank
# input:  placed
# expect: has orientation MY, planned R0
# The data macro of way 5 is mirrored, so its pins face away from the channel.
set inst [[ord::get_db_block] findInst {g_way\[5\].u_data_ram.u_macro}]
$inst setPlacementStatus PLACED
set box [$inst getBBox]
set x [$box xMin]
set y [$box yMin]
$inst setOrient MY
$inst setLocation $x $y
$inst setPlacementStatus FIRM
