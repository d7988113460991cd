# ============================================================================
# handoff_readback.tcl
# Hand-off abstract and netlists read back into OpenROAD
# ============================================================================

# Run as: HANDOFF_LEVEL=stlb_bank|stlb|stlb_hier|stlb_flat HANDOFF_DIR=...
#         openroad -exit scripts/handoff_readback.tcl
# stlb_bank, stlb: the level's netlist linked on the platform's LEFs (the
#   top on the bank's hand-off abstract), then the level's own abstract
#   compared with the linked ports.
# stlb_hier: the top and bank netlists linked together.
# stlb_flat: the flat netlist, whose count must match the hierarchical set.
# Every verdict is one READBACK line, and a miss exits with 1.

source flow/lib/platform.tcl

set view $::env(HANDOFF_LEVEL)
set dir  $::env(HANDOFF_DIR)

set failures 0
proc verdict {item passed text} {
  if {!$passed} {
    incr ::failures
  }
  puts [format "READBACK %-4s %-40s %s" [expr {$passed ? "ok" : "FAIL"}] $item $text]
}

proc nonempty {file} {
  if {![file isfile $file] || [file size $file] == 0} {
    error "$file is missing or empty"
  }
  return $file
}

# ---------------------------------------------------------------- settings
proc level_settings {level} {
  set reader [interp create]
  $reader eval [list source flow/$level/setup.tcl]
  set values [list [$reader eval {set flavours}] [$reader eval {set macro_cells}]]
  interp delete $reader
  return $values
}
lassign [level_settings stlb_bank] bank_flavours bank_macros
lassign [level_settings stlb] top_flavours top_macros

switch $view {
  stlb_bank {
    set top       stlb_bank
    set flavours  $bank_flavours
    set lefs      [platform_macro_lefs $bank_macros]
    set netlists  [list $dir/stlb_bank/stlb_bank.v]
    set abstract  $dir/stlb_bank/stlb_bank.lef
  }
  stlb {
    set top       stlb
    set flavours  $top_flavours
    set lefs      [list $dir/stlb_bank/stlb_bank.lef]
    set netlists  [list $dir/stlb/stlb.v]
    set abstract  $dir/stlb/stlb.lef
  }
  stlb_hier -
  stlb_flat {
    set top       stlb
    set flavours  [lsort -unique [concat $bank_flavours $top_flavours]]
    set lefs      [platform_macro_lefs $bank_macros]
    set netlists  [expr {$view eq "stlb_hier" ? [list $dir/stlb_bank/stlb_bank.v $dir/stlb/stlb.v]
                                               : [list $dir/stlb/stlb_flat.v]}]
    set abstract  ""
  }
  default {
    error "HANDOFF_LEVEL is $view"
  }
}

if {[catch {

# ---------------------------------------------------------------- link
read_lef [platform_tech_lef]
foreach file [concat [platform_cell_lefs $flavours] $lefs] {
  read_lef [nonempty $file]
}
foreach file $netlists {
  read_verilog [nonempty $file]
}
link_design $top
set block [ord::get_db_block]
set instances [llength [$block getInsts]]
set masters {}
foreach inst [$block getInsts] {
  dict incr masters [[$inst getMaster] getName]
}
set files [join [lmap file $netlists {file tail $file}] " + "]
verdict $view/link [expr {$instances > 0}] \
  "$files linked as $top: $instances instances of [dict size $masters] masters, [llength [$block getBTerms]] ports"

# The flat netlist must hold what the hierarchical set holds.
set count_file $dir/readback/stlb_hier.count
if {$view eq "stlb_hier"} {
  file mkdir [file dirname $count_file]
  set handle [open $count_file w]
  puts $handle $instances
  close $handle
}
if {$view eq "stlb_flat"} {
  set handle [open [nonempty $count_file]]
  set expected [string trim [read $handle]]
  close $handle
  verdict $view/count [expr {$instances == $expected}] \
    "$instances instances flat, $expected in the hierarchical set"
}

# ---------------------------------------------------------------- abstract
# The level's own abstract must carry every linked port with its
# direction, both supply pins and obstructions.
if {$abstract ne ""} {
  read_lef [nonempty $abstract]
  set master [[ord::get_db] findMaster $top]
  if {$master eq "NULL"} {
    error "$abstract has no macro $top"
  }
  set pins {}
  foreach mterm [$master getMTerms] {
    dict set pins [$mterm getName] [list [$mterm getIoType] [$mterm getSigType] [llength [$mterm getMPins]]]
  }
  set missing {}
  set turned  {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![dict exists $pins $name]} {
      lappend missing $name
    } elseif {[lindex [dict get $pins $name] 0] ne [$bterm getIoType]} {
      lappend turned $name
    }
  }
  verdict [file tail $abstract]/pins [expr {![llength $missing] && ![llength $turned]}] \
    "[llength [$block getBTerms]] ports: [llength $missing] missing, [llength $turned] with another direction"

  set supplies {}
  foreach {name kind} {VDD POWER VSS GROUND} {
    if {[dict exists $pins $name] && [lindex [dict get $pins $name] 1] eq $kind
        && [lindex [dict get $pins $name] 2] > 0} {
      lappend supplies $name
    }
  }
  verdict [file tail $abstract]/supplies [expr {[llength $supplies] == 2}] "supply pins: $supplies"

  set obstruction_layers [lsort -unique [lmap box [$master getObstructions] {[$box getTechLayer] getName}]]
  verdict [file tail $abstract]/obstructions [expr {[llength $obstruction_layers] > 0}] \
    "[llength [$master getObstructions]] obstructions on [join $obstruction_layers { }]"

  set width  [expr {[$master getWidth] / 1000.0}]
  set height [expr {[$master getHeight] / 1000.0}]
  verdict [file tail $abstract]/size [expr {$width > 0 && $height > 0}] "$width x $height um"
}

} message]} {
  verdict $view/error 0 $message
}

exit [expr {$failures ? 1 : 0}]
