# level:  stlb_bank
# input:  placed
# expect: a row comes within
# A short row is added against the pin edge of the data macro of way 0.
set block [ord::get_db_block]
set inst [$block findInst {g_way\[0\].u_data_ram.u_macro}]
set site [[lindex [$block getRows] 0] getSite]
set box [$inst getBBox]
odb::dbRow_create $block case_row $site [expr {[$box xMin] - 10 * [$site getWidth]}] [$box yMin] R0 HORIZONTAL 10 [$site getWidth]
