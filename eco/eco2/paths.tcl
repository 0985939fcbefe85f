read_db $::env(LAYOUT_DB)
set process $::env(CLOCK_CORNER)
set out [file join $::env(BUILD) reports]
set path [file join $out eco2_paths_$process.txt]
file delete $path

# LIBRARIES
# One corner a session.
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

# CONSTRAINTS AND EXTRACTED WIRES
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(LAYOUT_SPEF)

# PATHS THROUGH THE SPARE CELLS IN USE
# The worst setup and hold path through each spare's output, with the sign-off's 5% on cell delays.
# Slacks are in the SDC's unit, ps.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set channel [open $::env(ECO_CELLS)]
set spares [read $channel]
close $channel
set table [open $path w]
puts $table [format "%-24s %-14s %10s %10s  %s" spare cell "setup (ps)" "hold (ps)" "endpoint of the worst setup path"]
foreach name $spares {
  set pin [get_pins $name/Y]
  set setup [lindex [find_timing_paths -through $pin -path_delay max] 0]
  set hold [lindex [find_timing_paths -through $pin -path_delay min] 0]
  if {$setup eq "" || $hold eq ""} {
    error "no timed path through $name/Y"
  }
  puts $table [format "%-24s %-14s %10.1f %10.1f  %s" $name [get_property [get_cells $name] ref_name] \
                 [get_property $setup slack] [get_property $hold slack] \
                 [get_full_name [get_property $setup endpoint]]]
}
close $table
set report [file join $out eco2_paths_$process.rpt]
file delete $report
foreach name $spares {
  tee -file $report -append -quiet [list report_checks -through $name/Y -path_delay min_max -digits 1]
}
