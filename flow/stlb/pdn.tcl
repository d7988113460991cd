# ============================================================================
# pdn.tcl
# Spine rails and M7 to M9 mesh of stlb
# ============================================================================

# Sourced by floorplan.tcl, which sets the outline variables.

# ---------------------------------------------------------------- nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------- strap offsets over a bank
# The bank flow owns these offsets, since its own drop analysis is fed
# only where the straps cross its M6 straps. Its setup is read in a
# separate interpreter so that none of its settings leak into this one.
set reader [interp create]
$reader eval [list source flow/stlb_bank/setup.tcl]
foreach name {top_m7_width top_m7_straps} {
  if {![$reader eval [list info exists $name]]} {
    error "flow/stlb_bank/setup.tcl does not set $name"
  }
}
set bank_m7_width  [$reader eval {set top_m7_width}]
set bank_m7_straps [$reader eval {set top_m7_straps}]
interp delete $reader

foreach net {VDD VSS} {
  set offsets [lsort -real [lmap {strap offset} $bank_m7_straps {
    if {$strap ne $net} continue
    set offset
  }]]
  set mirrored [lsort -real [lmap offset $offsets {expr {-$offset}}]]
  foreach a $offsets b $mirrored {
    if {abs($a - $b) > 1e-6} {
      error "$net straps over the bank are not symmetric: $offsets"
    }
  }
}

# ---------------------------------------------------------------- grid
define_pdn_grid -name top -voltage_domains CORE -pins {M9}

# Rails of the spine rows
add_pdn_stripe -grid top -layer M1 -width $rail_width -pitch [expr {2 * $row_height}] -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -pitch [expr {2 * $row_height}] -offset 0 -followpins

# Spine M7 straps, dropped straight to the rails. M3 to M6 carry no power
# in the spine, so the bank buses keep all their horizontal tracks.
set spine_pairs [expr {int(($spine_x1 - $spine_x0 - 2 * $spine_m7_margin) / $spine_m7_pitch) + 1}]
add_pdn_stripe -grid top -layer M7 -width $spine_m7_width \
  -spacing [expr {$spine_m7_pitch / 2.0 - $spine_m7_width}] -pitch $spine_m7_pitch \
  -offset [expr {$spine_x0 + $spine_m7_margin}] -number_of_straps $spine_pairs -snap_to_grid

# Sparse M7 straps over each bank column at the bank flow's offsets. An
# offset places a strap's centre line, which snaps to the nearest track.
foreach column_x [list 0.0 $east_x] {
  set centre [expr {$column_x + $bank_width / 2.0}]
  foreach {net offset} $bank_m7_straps {
    add_pdn_stripe -grid top -layer M7 -width $bank_m7_width -nets $net \
      -offset [expr {$centre + $offset}] -pitch $die_width \
      -number_of_straps 1 -snap_to_grid
  }
}

# M8 and M9 mesh over the whole die, for power only
add_pdn_stripe -grid top -layer M8 -width $m8_width \
  -spacing [expr {$m8_pitch / 2.0 - $m8_width}] -pitch $m8_pitch -offset [expr {$m8_pitch / 4.0}]
add_pdn_stripe -grid top -layer M9 -width $m9_width \
  -spacing [expr {$m9_pitch / 2.0 - $m9_width}] -pitch $m9_pitch -offset [expr {$m9_pitch / 4.0}]

# Via pitches keep the cut spacing that the DRC deck asks above M6.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7}
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch $cut_pitch_m7_m8
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# ---------------------------------------------------------------- banks
# A bank's supply pins are its M6 straps, joined where the M7 straps cross.
define_pdn_grid -macro -name banks -instances [dict keys $bank_instances] \
  -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7

pdngen

# ---------------------------------------------------------------- partial crossings
# A bank's M6 straps are broken into segments, and where an M7 strap meets
# a segment's end over less than the M6 minimum width, pdngen still drops a
# via array whose M6 enclosure is that narrow (M6.W.5 asks 0.044 um). Arrays
# narrower than 0.1 um are removed, since such a strap meets the bank's
# other straps of its net at full width.
set m6_min_width 0.100
set removed 0
foreach net {VDD VSS} {
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      if {[[$via getBottomLayer] getName] ne "M6"} continue
      if {[$box getDX] < $m6_min_width * [[ord::get_db_block] getDbUnitsPerMicron]} {
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
}
puts "pdn: removed $removed M6 to M7 via arrays narrower than $m6_min_width um"
