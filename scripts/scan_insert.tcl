# ============================================================================
# scan_insert.tcl
# Replace every flop by its scan twin
# ============================================================================

namespace eval scan {}

# ASAP7 twins of equal drive. SDFH has no asynchronous reset and, like
# DFFHQN, only the inverted output QN, so the function is unchanged.
set scan::twins {
  {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} {SDFHx\1_ASAP7_75t_\2}
}

# ---------------------------------------------------------------- insertion
# A master has no terminals to spare for a swap in place, so each flop is
# rebuilt under its own name with the same connections. SI stays open until
# the chains are stitched after global placement.
proc scan::insert {enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [$block findBTerm $enable_port]
  if {$enable eq "NULL"} {
    error "scan enable port $enable_port not found"
  }
  set enable_net [$enable getNet]

  set swapped 0
  set refused {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} continue
    set name [$master getName]
    if {[string match SDF* $name] || [string match ICG* $name]} continue
    set twin ""
    foreach {pattern replacement} $scan::twins {
      if {[regexp $pattern $name]} {
        set twin [regsub $pattern $name $replacement]
      }
    }
    if {$twin eq ""} {
      lappend refused "[$inst getName] ($name)"
      continue
    }
    set twin_master [$db findMaster $twin]
    if {$twin_master eq "NULL"} {
      error "scan twin $twin of $name is not in the libraries"
    }

    set inst_name [$inst getName]
    set status [$inst getPlacementStatus]
    lassign [$inst getOrigin] x y
    set orient [$inst getOrient]
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        dict set nets [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $twin_master $inst_name]
    dict for {pin net} $nets {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $enable_net
    $scan_inst setOrient $orient
    $scan_inst setOrigin $x $y
    $scan_inst setPlacementStatus $status
    incr swapped
  }
  if {[llength $refused]} {
    error "[llength $refused] flops have no scan twin: [lrange $refused 0 9]"
  }
  puts "scan insert: $swapped flops replaced by scan twins"
  return $swapped
}
