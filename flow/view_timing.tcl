read_db [file join $::env(BUILD) 6_final.odb]
set process $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set views [file join $::env(BUILD) views]

# LIBRARIES
# One corner a session: with several loaded, the fast view took the slow clock-to-output.
set lib_dir [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
define_corners $process
foreach vt {LVT SLVT} {
  foreach lib [list AO_${vt}_${process}_nldm_211120.lib.gz INVBUF_${vt}_${process}_nldm_220122.lib.gz \
                 OA_${vt}_${process}_nldm_211120.lib.gz SIMPLE_${vt}_${process}_nldm_211120.lib.gz \
                 SEQ_${vt}_${process}_nldm_220123.lib] {
    read_liberty [file join $lib_dir asap7sc7p5t_$lib]
  }
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_128x64 fakeregfile_128x64} {
  read_liberty [file join $lib_dir $macro.lib]
}

# TIMING MODEL
# The SDC has no driving cell on the ports, which would count into every arc of the model.
set ::clock_tree_built 1
read_sdc [file join $views model_$mode.sdc]
read_spef [file join $views ppe_$process.spef]
set library [expr {$mode eq "func" ? "ppe_$process" : "ppe_${mode}_$process"}]
write_timing_model -library_name $library -cell_name ppe [file join $views $library.lib]
