# ============================================================================
# spares.tcl
# Spare cell clusters for metal-only changes
# ============================================================================

# A cluster is a group of spare gates and flops beside one tie cell. Every
# spare is named spare_<cluster>_<kind>_<n>, the naming rule that the
# floorplan check and the ECO scripts query. Gate inputs and flop D, SI
# and SE are tied low by the cluster's own tie cell, outputs stay open, and
# flop clock pins join the root net of their clock, ahead of any clock
# gate, so that the tree builds them into an ungated branch.
#
#   clusters  list of {name x_um y_um flop_clocks}, flop_clocks giving the
#             clock port of each flop of the cluster in order
#   mix       flat list of kind, master base and count; the kind "flop" takes its
#             count from flop_clocks, and the kind "tie" must hold one cell

namespace eval spares {}

proc spares::master {base tag} {
  set name ${base}_ASAP7_75t_$tag
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "spares: no master $name"
  }
  return $master
}

# Root net of a clock port: the net on the port, or the net behind the
# port buffer where placement has buffered the port.
proc spares::clock_net {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "spares: no clock port $port"
  }
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal]} {
          return [$other getNet]
        }
      }
    }
  }
  return $net
}

proc spares::insert {clusters mix tag report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set inserted {}
  set kept_nets {}
  set handle [open $report w]
  puts $handle "cluster  x_um     y_um     cells  flop clocks"
  foreach cluster $clusters {
    lassign $cluster name x y flop_clocks
    if {![regexp {^c[0-9]+$} $name]} {
      error "spares: cluster name $name breaks the rule c<number>"
    }

    # The tie cell first, then the gates, in one list laid out from it.
    set tie_net [odb::dbNet_create $block spare_${name}_lo]
    set cells {}
    foreach {kind base count} $mix {
      if {$kind eq "flop"} {
        set count [llength $flop_clocks]
      }
      for {set index 0} {$index < $count} {incr index} {
        set inst [odb::dbInst_create $block [spares::master $base $tag] spare_${name}_${kind}_$index]
        lappend cells $kind $index $inst
      }
    }

    # Two rows of cells centred on the target, snapped to the site grid.
    set width 0
    foreach {kind index inst} $cells {
      incr width [[$inst getMaster] getWidth]
    }
    set half [expr {($width + 1) / 2}]
    set x0 [expr {round($x * $dbu) - $half / 2}]
    set y0 [expr {round($y * $dbu) - $row_height}]
    set x0 [expr {[$core xMin] + (($x0 - [$core xMin]) / $site_width) * $site_width}]
    set y0 [expr {[$core yMin] + (($y0 - [$core yMin]) / $row_height) * $row_height}]
    set cx $x0
    set cy $y0
    foreach {kind index inst} $cells {
      set w [[$inst getMaster] getWidth]
      if {$cx + $w > $x0 + $half + $site_width && $cy == $y0} {
        set cx $x0
        set cy [expr {$y0 + $row_height}]
      }
      $inst setLocation $cx $cy
      $inst setPlacementStatus PLACED
      incr cx $w
    }

    # Connections: the tie drives every input, flops take their clock.
    foreach {kind index inst} $cells {
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        set sig [$mterm getSigType]
        if {$sig in {POWER GROUND}} continue
        set pin [$mterm getName]
        if {$kind eq "tie"} {
          if {[$iterm isOutputSignal]} {
            $iterm connect $tie_net
          }
        } elseif {$kind eq "flop" && $pin eq "CLK"} {
          $iterm connect [spares::clock_net $block [lindex $flop_clocks $index]]
        } elseif {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
      lappend inserted $inst
    }
    lappend kept_nets $tie_net
    puts $handle [format "%-8s %-8.3f %-8.3f %-6d %s" $name $x $y [expr {[llength $cells] / 3}] $flop_clocks]
  }
  close $handle

  # Gates and tie nets are kept from repair once their supplies are on.
  # Flops stay free, since the tree builder stops on a flop that may not be
  # touched.
  global_connect
  foreach inst $inserted {
    if {![string match *_flop_* [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  foreach net $kept_nets {
    $net setDoNotTouch 1
  }
  puts "spares: [llength $inserted] cells in [llength $clusters] clusters"
  return $inserted
}

# After legalization every spare is fixed, so that later placement steps
# leave the clusters where the floorplan put them.
proc spares::fix {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
      $inst setPlacementStatus FIRM
      incr count
    }
  }
  puts "spares: $count cells fixed"
  return $count
}

# ---------------------------------------------------------------- flops and the clock tree
# The tree builder is kept from the spare flops, which would pull its
# clusters into the channels and bands and skew the port registers. Their
# clock pins leave the root net before the tree is built and are then
# joined to the nearest leaf net of the ungated tree of their clock.
proc spares::clock_port {net} {
  for {set step 0} {$step < 64} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

proc spares::unhook_flops {} {
  set unhooked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_*_flop_* [$inst getName]]} continue
    set iterm [$inst findITerm CLK]
    set port [spares::clock_port [$iterm getNet]]
    if {$port eq ""} {
      error "spares: [$inst getName] is not on the root net of a clock port"
    }
    $iterm disconnect
    lappend unhooked $iterm $port
  }
  puts "spares: [expr {[llength $unhooked] / 2}] flops off the clock nets until the tree is built"
  return $unhooked
}

proc spares::hook_flops {unhooked} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [$output getSigType] ne "CLOCK" || ![drives_flops $output]} continue
    set port [spares::clock_port [[$inst findITerm A] getNet]]
    if {$port ne ""} {
      dict lappend leaves $port $inst
    }
  }
  foreach {iterm port} $unhooked {
    if {![dict exists $leaves $port]} {
      error "spares: the tree of $port has no ungated leaf"
    }
    set leaf [nearest_instance [dict get $leaves $port] [pin_centre $iterm]]
    $iterm connect [[$leaf findITerm Y] getNet]
  }
  puts "spares: [expr {[llength $unhooked] / 2}] flops on the nearest ungated leaves"
}
