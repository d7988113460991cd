# ============================================================================
# synth.tcl
# Yosys synthesis of stlb with the banks as macros
# ============================================================================

source flow/lib/platform.tcl
source flow/lib/synth.tcl
source flow/stlb/setup.tcl

set synth_dir  $build_dir/synth
set netlist    $build_dir/1_synth.v
file mkdir $synth_dir $report_dir

# ---------------------------------------------------------------- liberty
set cell_libs [expand_cell_libs $synth_dir $corner $flavours]
set flop_lib [lindex $cell_libs 0]

foreach file $cell_libs {
  yosys read_liberty -lib -ignore_miss_dir $file
}

# ---------------------------------------------------------------- bank macro
# The bank's own Liberty gives the black box once bank-views has run.
# Before that a stub with the bank's port list, cut from its RTL, stands in
# as a black box, so the bank's body never needs to elaborate. The stub
# drops the parameter list, which would otherwise follow every instance
# into the netlist.
set bank_lib [dict get $bank_libs $corner]
set slang_files [concat $library_files $top_rtl_files]
set slang_args  {}
if {[file exists $bank_lib]} {
  yosys read_liberty -lib -ignore_miss_dir $bank_lib
  puts "bank macro from $bank_lib"
} else {
  set handle [open $bank_rtl_file]
  set text [read $handle]
  close $handle
  set start [string first "module $bank_cell" $text]
  set end [string first "\n);" $text $start]
  if {$start < 0 || $end < 0} {
    error "no port list of $bank_cell in $bank_rtl_file"
  }
  set header [string range $text $start [expr {$end + 3}]]
  set params_start [string first "#(" $header]
  if {$params_start >= 0} {
    set params_end [string first ") (" $header $params_start]
    set header [string replace $header $params_start $params_end]
  }
  set stub $synth_dir/${bank_cell}_ports.sv
  set handle [open $stub w]
  puts $handle "$header\n\nendmodule"
  close $handle
  lappend slang_files $stub
  lappend slang_args --blackboxed-module $bank_cell
  puts "bank macro from the port list in $bank_rtl_file"
}

# ---------------------------------------------------------------- elaboration
# The top passes its WAYS to the banks, but the black box has no parameters,
# so the override is dropped here. The banks are hardened at the ways of
# their own setup, which must therefore equal the top's.
set handle [open flow/stlb_bank/setup.tcl]
set bank_setup [read $handle]
close $handle
if {![regexp {\nset ways\s+(\d+)} $bank_setup -> bank_ways] || $bank_ways != $ways} {
  error "the top is built at $ways ways, the bank's setup does not give the same"
}
lappend slang_args -Wno-undefined-param-override

yosys read_slang --threads $threads --keep-hierarchy --top $design -G WAYS=$ways \
  {*}$slang_args {*}$slang_files
yosys hierarchy -check -top $design

# ---------------------------------------------------------------- mapping
set tag [flavour_tag [lindex $flavours 0]]
map_generic $design
yosys delete t:\$scopeinfo
yosys clean -purge
map_flops $flop_lib $flop_dont_use
map_logic $synth_dir $cell_libs BUFx2_ASAP7_75t_$tag $abc_load_ff $logic_dont_use

set liberty_args {}
foreach file $cell_libs {
  lappend liberty_args -liberty $file
}

# ---------------------------------------------------------------- netlist
# Ties stay one for each constant pin, so each bank index is tied at the bank.
yosys setundef -zero
yosys hilomap -hicell TIEHIx1_ASAP7_75t_$tag H -locell TIELOx1_ASAP7_75t_$tag L
yosys splitnets
yosys insbuf -buf BUFx2_ASAP7_75t_$tag A Y
yosys opt_clean -purge
yosys check -assert -mapped -noinit

# ---------------------------------------------------------------- reports
if {[file exists $bank_lib]} {
  lappend liberty_args -liberty $bank_lib
}
yosys tee -o $report_dir/synth_stat.txt stat {*}$liberty_args

proc count_cells {selection} {
  set text [yosys tee -q -s result.string select -count {*}$selection]
  return [lindex $text 0]
}
set handle [open $report_dir/synth_cells.txt w]
puts $handle [format "%-12s %8s" kind count]
foreach {kind selection} [list \
    cells       [list t:*_ASAP7_75t_*] \
    flops       [list t:DFF*] \
    clock_gates [list t:ICG*] \
    slvt        [list t:*_ASAP7_75t_SL] \
    banks       [list t:$bank_cell]] {
  puts $handle [format "%-12s %8d" $kind [count_cells $selection]]
}
close $handle
puts [exec cat $report_dir/synth_cells.txt]

yosys write_verilog -noattr -noexpr -nohex -nodec $netlist
