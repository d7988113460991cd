# level:  stlb
# input:  placed
# expect: chain 0: scan_in\[0\] reaches u_bank_ne/scan_in\[0\]
# The first scan inputs of the north-west and north-east banks swap nets.
set block [ord::get_db_block]
set west [[$block findInst u_bank_nw] findITerm {scan_in[0]}]
set east [[$block findInst u_bank_ne] findITerm {scan_in[0]}]
set west_net [$west getNet]
set east_net [$east getNet]
$west disconnect
$east disconnect
$west connect $east_net
$east connect $west_net
