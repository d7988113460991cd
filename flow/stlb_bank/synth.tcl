# ============================================================================
# synth.tcl
# Yosys synthesis of stlb_bank at the slow corner
# ============================================================================

source flow/lib/platform.tcl
source flow/stlb_bank/setup.tcl

set synth_dir  $build_dir/synth
set netlist    $build_dir/1_synth.v
file mkdir $synth_dir $report_dir

# ---------------------------------------------------------------- liberty
# ABC reads no compressed Liberty, so the views are expanded into the build.
set cell_libs {}
foreach file [platform_cell_libs $corner $flavours] {
  set name [file rootname [file tail $file]]
  if {[file extension $file] ne ".gz"} {
    set name [file tail $file]
  }
  set copy $synth_dir/$name
  exec gzip -dcf $file > $copy
  lappend cell_libs $copy
}
set flop_lib [lindex $cell_libs 0]

foreach file $cell_libs {
  yosys read_liberty -lib -ignore_miss_dir $file
}
foreach file [platform_macro_libs $macro_cells] {
  yosys read_liberty -lib -ignore_miss_dir $file
}

# ---------------------------------------------------------------- elaboration
yosys read_slang --threads $threads --top $design -G WAYS=$ways {*}$rtl_files
yosys hierarchy -check -top $design

# ---------------------------------------------------------------- generic
yosys synth -top $design -flatten -run :fine
yosys opt -fast -full
yosys memory_map
yosys opt -full
yosys techmap -map +/techmap.v -map +/choices/kogge-stone.v
yosys opt -fast
yosys clean -purge

# ---------------------------------------------------------------- flops
# Each flop cell takes the name of the register bit that it drives, so that
# equivalence can pair registers across netlists.
yosys splitnets
yosys rename -wire t:*DFF*

set dont_use_args {}
foreach pattern $flop_dont_use {
  lappend dont_use_args -dont_use $pattern
}
yosys dfflibmap -liberty $flop_lib {*}$dont_use_args
yosys opt -fast

# ---------------------------------------------------------------- logic
# Delay-oriented mapping over all three flavours, with no retiming, so that
# registers keep their places and names.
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
puts $handle "set_driving_cell BUFx2_ASAP7_75t_[flavour_tag [lindex $flavours 0]]"
puts $handle "set_load $abc_load_ff"
close $handle

set liberty_args {}
foreach file $cell_libs {
  lappend liberty_args -liberty $file
}
set abc_args $liberty_args
foreach pattern $logic_dont_use {
  lappend abc_args -dont_use $pattern
}
yosys abc -script $abc_script -constr $constr {*}$abc_args
yosys opt_clean -purge

# ---------------------------------------------------------------- netlist
set tag [flavour_tag [lindex $flavours 0]]
yosys setundef -zero
yosys splitnets
yosys opt_clean -purge
yosys hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$tag H -locell TIELOx1_ASAP7_75t_$tag L
yosys insbuf -buf BUFx2_ASAP7_75t_$tag A Y
yosys opt_clean -purge
yosys check -assert -mapped -noinit

foreach file [platform_macro_libs $macro_cells] {
  lappend liberty_args -liberty $file
}
set stat [yosys tee -q -s result.string stat {*}$liberty_args]
set handle [open $report_dir/1_synth_stat.txt w]
puts $handle $stat
close $handle
yosys write_verilog -noattr -noexpr -nohex -nodec $netlist

# ---------------------------------------------------------------- cell summary
# Areas are Liberty's, which for the SRAM is below its LEF footprint.
set kinds {total cells flops icgs macros buffers ties R L SL}
foreach kind $kinds {
  set count($kind) 0
  set area($kind) 0.0
}
foreach line [split $stat \n] {
  if {![regexp {^\s*([0-9]+)\s+([0-9][0-9.eE+-]*)\s+(\S+)$} $line -> number size cell]} continue
  if {![string match *_ASAP7_75t_* $cell] && [lsearch -exact $macro_cells $cell] < 0} continue
  set found {total}
  if {[lsearch -exact $macro_cells $cell] >= 0} {
    lappend found macros
  } else {
    lappend found cells
    switch -glob -- $cell {
      DFF* - SDF*       { lappend found flops }
      ICG*              { lappend found icgs }
      BUF* - INV* - HB* { lappend found buffers }
      TIE*              { lappend found ties }
    }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $cell -> flavour]} {
      lappend found $flavour
    }
  }
  foreach kind $found {
    incr count($kind) $number
    set area($kind) [expr {$area($kind) + $size}]
  }
}
set handle [open $report_dir/1_synth_cells.txt w]
puts $handle "synthesis at WAYS=$ways: cells of $design, Liberty areas"
puts $handle [format "%-10s %8s %12s" kind count area_um2]
foreach kind $kinds {
  puts $handle [format "%-10s %8d %12.1f" $kind $count($kind) $area($kind)]
}
puts $handle [format "%-10s %7.1f%%" slvt_share [expr {100.0 * $count(SL) / max(1, $count(cells))}]]
close $handle
puts [exec cat $report_dir/1_synth_cells.txt]
