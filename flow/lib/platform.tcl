# ============================================================================
# platform.tcl
# ASAP7 views, read from the installed platform
# ============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7

# ---------------------------------------------------------------- file names
proc flavour_tag {flavour} {
  return [dict get {RVT R LVT L SLVT SL} $flavour]
}

proc platform_tech_lef {} {
  return $::platform_dir/lef/asap7_tech_1x_201209.lef
}

proc platform_cell_lefs {flavours} {
  set files {}
  foreach flavour $flavours {
    lappend files $::platform_dir/lef/asap7sc7p5t_28_[flavour_tag $flavour]_1x_220121a.lef
  }
  return $files
}

proc platform_macro_lefs {macros} {
  set files {}
  foreach macro $macros {
    lappend files $::platform_dir/lef/$macro.lef
  }
  return $files
}

# Sequential cells come first, so the flops of the first flavour are the
# ones that synthesis maps to.
proc platform_cell_libs {corner flavours} {
  set files {}
  foreach flavour $flavours {
    set dir $::platform_dir/lib/NLDM
    lappend files $dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
    foreach group {AO OA SIMPLE} {
      lappend files $dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_211120.lib.gz
    }
    lappend files $dir/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz
  }
  return $files
}

proc platform_macro_libs {macros} {
  set files {}
  foreach macro $macros {
    lappend files $::platform_dir/lib/NLDM/$macro.lib
  }
  return $files
}

# ---------------------------------------------------------------- openroad session
proc read_platform {corner flavours macros} {
  read_lef [platform_tech_lef]
  foreach file [platform_cell_lefs $flavours] {
    read_lef $file
  }
  foreach file [platform_macro_lefs $macros] {
    read_lef $file
  }

  # Cell libraries first, so the session works in ps and fF.
  suppress_message STA 1212
  foreach file [platform_cell_libs $corner $flavours] {
    read_liberty $file
  }
  foreach file [platform_macro_libs $macros] {
    read_liberty $file
  }
}

proc make_platform_tracks {} {
  source $::platform_dir/openRoad/make_tracks.tcl
}

# Cells kept out of repair and of the tree, as the platform advises, with
# the four-drive flop that has no scan twin.
proc set_platform_dont_use {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}
}
