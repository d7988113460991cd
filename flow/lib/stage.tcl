# ============================================================================
# stage.tcl
# Opening and saving stage databases
# ============================================================================

proc open_stage {file corner flavours macros} {
  read_db $file
  suppress_message STA 1212
  foreach lib [concat [platform_cell_libs $corner $flavours] [platform_macro_libs $macros]] {
    read_liberty $lib
  }
}

proc save_stage {file} {
  file mkdir [file dirname $file]
  write_db $file.partial
  file rename -force $file.partial $file
  puts "saved [file normalize $file]"
}
