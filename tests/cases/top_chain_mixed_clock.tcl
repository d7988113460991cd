# level:  stlb
# input:  placed
# expect: chain scan_in\[8\]: flops of more than one clock
# A ring_clk flop is taken out of chain 9 and threaded into chain 8.
set block [ord::get_db_block]
proc scan_successor {inst} {
  foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }
  return ""
}
proc scan_predecessor {inst} {
  foreach iterm [[[$inst findITerm SI] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "QN"} {
      return [$iterm getInst]
    }
  }
  return ""
}
set ring ""
set core ""
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  if {[scan_predecessor $inst] eq "" || [scan_successor $inst] eq ""} continue
  if {$ring eq "" && [string match u_ring_node.* [$inst getName]]} {
    set ring $inst
  }
  if {$core eq "" && [string match u_arbiter.* [$inst getName]]} {
    set core $inst
  }
}
set ring_next [scan_successor $ring]
[$ring_next findITerm SI] disconnect
[$ring_next findITerm SI] connect [[$ring findITerm SI] getNet]
set core_next [scan_successor $core]
[$ring findITerm SI] disconnect
[$ring findITerm SI] connect [[$core findITerm QN] getNet]
[$core_next findITerm SI] disconnect
[$core_next findITerm SI] connect [[$ring findITerm QN] getNet]
