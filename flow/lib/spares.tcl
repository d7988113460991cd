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
# clock pins leave the root net before the tree is built. Afterwards they
# get a branch of their own at a leaf's depth: the clusters of one column
# (centres within 10 um in x) and one clock share a column buffer, fed
# from the net two levels above the nearest ungated leaf, and each cluster
# has a buffer of its own below it. Both are the leaf buffers' master.
# Joined to the nearest leaf net instead (run r14), the bank's channel
# clusters hung on long leaf wires and were the latest sinks, up to 80 ps
# after the mean at SS, which broke the sink spread of flat timing. Fed
# from the leaf's own input net, they came out later still, since the
# ungated leaves lie far from the west channel.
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
  set block [ord::get_db_block]
  set leaves {}
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [$output getSigType] ne "CLOCK" || ![drives_flops $output]} continue
    set port [spares::clock_port [[$inst findITerm A] getNet]]
    if {$port ne ""} {
      dict lappend leaves $port $inst
    }
  }
  # Flops grouped by cluster and clock port, clusters by column and port
  set groups {}
  foreach {iterm port} $unhooked {
    if {![dict exists $leaves $port]} {
      error "spares: the tree of $port has no ungated leaf"
    }
    if {![regexp {^(spare_c[0-9]+)_flop_} [[$iterm getInst] getName] -> cluster]} {
      error "spares: [[$iterm getInst] getName] does not follow the naming rule"
    }
    dict lappend groups [list $cluster $port] $iterm
  }
  set column_width [expr {10 * [$block getDbUnitsPerMicron]}]
  set columns {}
  dict for {key iterms} $groups {
    lassign $key cluster port
    set centre [spares::centre [lmap iterm $iterms {pin_centre $iterm}]]
    dict set centres $key $centre
    set found ""
    foreach column [dict keys $columns] {
      lassign $column column_port column_x
      if {$column_port eq $port && abs($column_x - [lindex $centre 0]) <= $column_width} {
        set found $column
        break
      }
    }
    if {$found eq ""} {
      set found [list $port [lindex $centre 0]]
    }
    dict lappend columns $found $key
  }
  set index 0
  dict for {column keys} $columns {
    lassign $column port
    set centre [spares::centre [lmap key $keys {dict get $centres $key}]]
    set leaf   [nearest_instance [dict get $leaves $port] $centre]
    set feed   [spares::feed_above [[$leaf findITerm A] getNet]]
    set column_net [spares::clock_buffer clkbuf_spare_col[incr index]_$port [$leaf getMaster] $feed $centre]
    foreach key $keys {
      lassign $key cluster
      set net [spares::clock_buffer clkbuf_${cluster}_$port [$leaf getMaster] $column_net \
                 [dict get $centres $key]]
      foreach iterm [dict get $groups $key] {
        $iterm connect $net
      }
    }
  }
  puts "spares: [expr {[llength $unhooked] / 2}] flops on [dict size $groups] cluster buffers under [dict size $columns] column buffers"
}

proc spares::centre {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  return [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
               [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
}

# The net that feeds the buffer driving this one, or the net itself where
# a port drives it.
proc spares::feed_above {net} {
  set driver [driver_of $net]
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    return $net
  }
  return [[$driver findITerm A] getNet]
}

# A clock buffer of the given master at a point, fed from a net; its
# output net is returned.
proc spares::clock_buffer {name master feed point} {
  set block  [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set net    [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $buffer setLocation {*}$point
  $buffer setPlacementStatus PLACED
  return $net
}
