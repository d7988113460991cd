# level:  stlb_bank
# input:  placed
# expect: the chain breaks
# The scan input of the first flop fed by another flop is disconnected.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm SI] getNet]
  if {$net eq "NULL"} continue
  set fed 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "QN"} {
      set fed 1
    }
  }
  if {$fed} {
    [$inst findITerm SI] disconnect
    break
  }
}
