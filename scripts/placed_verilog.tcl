set lef_dir [file join $::env(FLOW_HOME) platforms asap7 lef]
read_lef [file join $lef_dir asap7_tech_1x_201209.lef]
foreach vt {L SL R} {
  read_lef [file join $lef_dir asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_128x64 fakeregfile_128x64} {
  read_lef [file join $lef_dir $macro.lef]
}
read_def $::env(POWER_DEF)

# Verilog forbids a cell and a net of one name, which the database allows (the scan tie cell), so
# such cells get a suffix.
set block [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {
  if {[$block findNet [$inst getName]] ne "NULL"} {
    $inst rename "[$inst getName]_cell"
    incr renamed
  }
}
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(POWER_NETLIST)
puts "netlist: $::env(POWER_NETLIST) written, $renamed cells renamed"
