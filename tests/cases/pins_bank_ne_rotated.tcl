# level:  stlb
# input:  final
# expect: u_bank_ne/order
# The north-east bank is turned by 180 degrees in place of mirrored. Its
# pins still face the spine, but they run south to north.
set inst [[ord::get_db_block] findInst u_bank_ne]
$inst setPlacementStatus PLACED
set box [$inst getBBox]
set x [$box xMin]
set y [$box yMin]
$inst setOrient R180
$inst setLocation $x $y
$inst setPlacementStatus FIRM
