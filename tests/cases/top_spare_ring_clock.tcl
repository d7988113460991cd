# level:  stlb
# input:  placed
# expect: spare spare_c01_flop_1 is clocked from 'clk', planned ring_clk
# The second flop of a south cluster is moved from ring_clk to clk.
set block [ord::get_db_block]
set flop [$block findInst spare_c01_flop_1]
set clock [$flop findITerm CLK]
set root [[$block findInst spare_c01_flop_0] findITerm CLK]
$clock disconnect
$clock connect [$root getNet]
