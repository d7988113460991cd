# level:  stlb_bank
# input:  floorplan
# expect: starting utilization .* is outside
# Unplaced cells worth 5% of the core are added to the floorplan.
set block [ord::get_db_block]
set core [$block getCoreArea]
set master [[ord::get_db] findMaster BUFx24_ASAP7_75t_R]
set size [expr {double([$master getWidth]) * [$master getHeight]}]
set count [expr {int(ceil(0.05 * [$core dx] * [$core dy] / $size))}]
for {set index 0} {$index < $count} {incr index} {
  odb::dbInst_create $block $master case_fill_$index
}
