# ============================================================================
# synth.tcl
# Yosys mapping steps shared by both levels
# ============================================================================

# ---------------------------------------------------------------- liberty
# ABC reads no compressed Liberty, so the views are expanded into the build.
proc expand_cell_libs {synth_dir corner flavours} {
  set cell_libs {}
  foreach file [platform_cell_libs $corner $flavours] {
    set name [file tail $file]
    if {[file extension $file] eq ".gz"} {
      set name [file rootname $name]
    }
    set copy $synth_dir/$name
    exec gzip -dcf $file > $copy
    lappend cell_libs $copy
  }
  return $cell_libs
}

# ---------------------------------------------------------------- generic
proc map_generic {design} {
  yosys synth -top $design -flatten -run :fine
  yosys opt -fast -full
  yosys memory_map
  yosys opt -full
  yosys techmap -map +/techmap.v -map +/choices/kogge-stone.v
  yosys opt -fast
}

# ---------------------------------------------------------------- flops
# Each flop cell takes the name of the register bit that it drives, so that
# the constraints, the fences and equivalence find it by name.
proc map_flops {flop_lib flop_dont_use} {
  yosys splitnets
  yosys rename -wire t:*DFF*

  set dont_use_args {}
  foreach pattern $flop_dont_use {
    lappend dont_use_args -dont_use $pattern
  }
  yosys dfflibmap -liberty $flop_lib {*}$dont_use_args
  yosys opt -fast
}

# ---------------------------------------------------------------- logic
# Delay-oriented mapping over all three flavours, with no retiming, so that
# registers keep their places and names.
proc map_logic {synth_dir cell_libs driver load_ff logic_dont_use} {
  set abc_script $synth_dir/abc.script
  set handle [open $abc_script w]
  puts $handle "&get -n
&st
&dch
&nf
&st
&syn2
&if -g -K 6
&synch2
&nf
&put
buffer -c
topo
stime -c
upsize -c
dnsize -c"
  close $handle

  set constr $synth_dir/abc.constr
  set handle [open $constr w]
  puts $handle "set_driving_cell $driver"
  puts $handle "set_load $load_ff"
  close $handle

  set abc_args {}
  foreach file $cell_libs {
    lappend abc_args -liberty $file
  }
  foreach pattern $logic_dont_use {
    lappend abc_args -dont_use $pattern
  }
  yosys abc -script $abc_script -constr $constr {*}$abc_args
  yosys opt_clean -purge
}
