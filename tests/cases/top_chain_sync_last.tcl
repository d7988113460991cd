# level:  stlb
# input:  placed
# expect: ends on synchronizer first stage
# The first stage of the ring reset synchronizer is moved to the end of chain 9.
set block [ord::get_db_block]
proc scan_successor {inst} {
  foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }
  return ""
}
set stage [lindex [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] {u_ring_reset.u_sync.stage1*}] 0]
set stage [$block findInst $stage]
set out [$block findBTerm {scan_out[9]}]
set out_net [$out getNet]

# The chain's last flop, through any buffers that repair put ahead of the
# port.
set last ""
set net $out_net
while {$last eq ""} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    error "scan_out\[9\] has no driving flop"
  }
  if {[[$driver getMTerm] getName] eq "QN"} {
    set last [$driver getInst]
  } else {
    set net [[[$driver getInst] findITerm A] getNet]
  }
}
set next [scan_successor $stage]
if {$next ne ""} {
  set before [[$stage findITerm SI] getNet]
  [$next findITerm SI] disconnect
  [$next findITerm SI] connect $before
}
[$stage findITerm SI] disconnect
[$stage findITerm SI] connect [[$last findITerm QN] getNet]
$out disconnect
$out connect [[$stage findITerm QN] getNet]
