set platform [file join $::env(FLOW_HOME) platforms asap7]
set lef_dir [file join $platform lef]
set lib_dir [file join $platform lib NLDM]
set macro_cells {fakeram_256x64 fakeram_256x128 fakeram7_128x64 fakeregfile_128x64}

# LIBRARIES
# Power is taken at the typical corner, as sign-off reports it, and the macros have a typical
# view only. The ratios barely move between corners.
read_lef [file join $lef_dir asap7_tech_1x_201209.lef]
foreach vt {L SL R} {
  read_lef [file join $lef_dir asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
foreach macro $macro_cells {
  read_lef [file join $lef_dir $macro.lef]
}
foreach vt {LVT SLVT} {
  foreach lib [list SIMPLE_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz \
                 AO_${vt}_TT_nldm_211120.lib.gz OA_${vt}_TT_nldm_211120.lib.gz SEQ_${vt}_TT_nldm_220123.lib] {
    read_liberty [file join $lib_dir asap7sc7p5t_$lib]
  }
}
foreach macro $macro_cells {
  read_liberty [file join $lib_dir $macro.lib]
}

# DESIGN
read_def $::env(POWER_DEF)
read_sdc $::env(SDC)

# PARASITICS
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
} else {
  source [file join $platform setRC.tcl]
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# ACTIVITY
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_activity_annotation

# POWER PER CELL
# One line per cell (name, internal, switching, leakage and total power in W) for the sums outside.
set scene [sta::cmd_scene]
set channel [open $::env(POWER_CELLS) w]
foreach inst [get_cells *] {
  puts $channel "[get_full_name $inst] [sta::instance_power $inst $scene]"
}
close $channel
report_power
