# level:  stlb_bank
# input:  placed
# expect: is a DFFHQNx1_ASAP7_75t_R, not a scan flop
# One scan flop is rebuilt as the plain flop that synthesis maps to.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "SDFHx1_ASAP7_75t_R" || [string match spare_* [$inst getName]]} continue
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  lassign [$inst getLocation] x y
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_R] $name]
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  $flop setLocation $x $y
  $flop setPlacementStatus PLACED
  break
}
