# ============================================================================
# slvt_share.tcl
# SLVT share of the standard cells
# ============================================================================

# Run as: SLVT_INPUTS="FILE[*COUNT] ..." openroad -no_init -exit scripts/slvt_share.tcl
# FILE is a database (.odb) or a Verilog netlist; COUNT places it that
# many times in the combined figure, as the top places its bank four times.

set slvt_limit 0.35

# Physical cells carry no logic and are left out of the count.
proc count_cell {counts master} {
  upvar $counts count
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
    return
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    return
  }
  dict incr count cells
  if {$flavour eq "SL"} {
    dict incr count slvt
  }
}

proc count_database {file} {
  set database [odb::dbDatabase_create]
  odb::read_db $database $file
  set count {cells 0 slvt 0}
  foreach inst [[[$database getChip] getBlock] getInsts] {
    count_cell count [[$inst getMaster] getName]
  }
  odb::dbDatabase_destroy $database
  return $count
}

# Instances in a structural netlist, one cell name at the start of a line
proc count_netlist {file} {
  set handle [open $file]
  set count {cells 0 slvt 0}
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*([A-Za-z][A-Za-z0-9_]*)\s+\S+\s*\(} $line -> master]} {
      count_cell count $master
    }
  }
  close $handle
  return $count
}

proc share {count} {
  if {[dict get $count cells] == 0} {
    return -1
  }
  return [expr {double([dict get $count slvt]) / [dict get $count cells]}]
}

# ---------------------------------------------------------------- count
set failures 0
set total {cells 0 slvt 0}
if {![info exists env(SLVT_INPUTS)] || [llength $env(SLVT_INPUTS)] == 0} {
  puts "SLVT CHECK FAIL: SLVT_INPUTS names no database or netlist"
  exit 1
}
foreach input $env(SLVT_INPUTS) {
  set copies 1
  regexp {^(.*)\*([0-9]+)$} $input -> input copies
  if {![file exists $input]} {
    puts "FAIL: $input is missing"
    incr failures
    continue
  }
  if {[file extension $input] eq ".odb"} {
    set count [count_database $input]
  } else {
    set count [count_netlist $input]
  }
  set figure [share $count]
  set verdict ok
  if {$figure < 0 || $figure > $slvt_limit} {
    set verdict FAIL
    incr failures
  }
  puts [format "%-4s %-48s %7d cells %7d SLVT %6.1f%%" $verdict $input \
    [dict get $count cells] [dict get $count slvt] [expr {100.0 * $figure}]]
  foreach key {cells slvt} {
    dict incr total $key [expr {$copies * [dict get $count $key]}]
  }
}

set figure [share $total]
if {[llength $env(SLVT_INPUTS)] > 1} {
  set verdict [expr {$figure < 0 || $figure > $slvt_limit ? "FAIL" : "ok"}]
  if {$verdict eq "FAIL"} {
    incr failures
  }
  puts [format "%-4s %-48s %7d cells %7d SLVT %6.1f%%" $verdict "all, as placed" \
    [dict get $total cells] [dict get $total slvt] [expr {100.0 * $figure}]]
}
if {$failures} {
  puts "SLVT CHECK FAIL: $failures figures above [expr {100 * $slvt_limit}]% or unread"
  exit 1
}
puts "SLVT CHECK PASS: at most [expr {100 * $slvt_limit}]% SLVT"
exit 0
