# ============================================================================
# synth.tcl
# Yosys synthesis of stlb_bank at the slow corner
# ============================================================================

source flow/lib/platform.tcl
source flow/lib/synth.tcl
source flow/stlb_bank/setup.tcl

set synth_dir  $build_dir/synth
set netlist    $build_dir/1_synth.v
file mkdir $synth_dir $report_dir

# ---------------------------------------------------------------- liberty
set cell_libs [expand_cell_libs $synth_dir $corner $flavours]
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

# ---------------------------------------------------------------- mapping
map_generic $design
yosys clean -purge
map_flops $flop_lib $flop_dont_use
map_logic $synth_dir $cell_libs BUFx2_ASAP7_75t_[flavour_tag [lindex $flavours 0]] $abc_load_ff $logic_dont_use

set liberty_args {}
foreach file $cell_libs {
  lappend liberty_args -liberty $file
}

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
