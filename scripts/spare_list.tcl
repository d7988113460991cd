# ============================================================================
# spare_list.tcl
# Spare cell rows of one level for the hand-off table
# ============================================================================

# Run as: SPARE_DB=final.odb SPARE_LEVEL=stlb SPARE_OUT=rows.csv
#   openroad -no_init -exit scripts/spare_list.tcl
# A spare is in use when any of its outputs drives a net with a load.

read_db $::env(SPARE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set rows {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  set state free
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && ![string match spare_*_tie_* $name]
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      set state used
    }
  }
  lassign [$inst getLocation] x y
  lappend rows [format "%s,%s,%s,%.3f,%.3f,%s,%s" $::env(SPARE_LEVEL) $name [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient] $state]
}
if {![llength $rows]} {
  error "no spare cells in $::env(SPARE_DB)"
}
set handle [open $::env(SPARE_OUT) w]
puts $handle [join [lsort $rows] \n]
close $handle
puts "spare list: [llength $rows] spares of $::env(SPARE_LEVEL), [llength [lsearch -all $rows *,used]] in use"
