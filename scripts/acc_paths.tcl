read_db $::env(LAYOUT_DB)
set process $::env(CLOCK_CORNER)
set out $::env(PATHS_DIR)
file mkdir $out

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
foreach macro {fakeram_256x64 fakeram_256x128 fakeregfile_128x64} {
  read_liberty [file join $lib_dir $macro.lib]
}

# CONSTRAINTS AND WIRES
# A routed layout is timed with its tree and extracted wires, a placed one with ideal clocks and
# wires estimated from the placement.
if {$::env(LAYOUT_SPEF) ne ""} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  read_spef $::env(LAYOUT_SPEF)
} else {
  read_sdc $::env(SDC)
  source [file join $::env(FLOW_HOME) platforms asap7 setRC.tcl]
  estimate_parasitics -placement
}
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# GROUPS
# The ACC macro's pins, and the registers that grew by a bit: the step count and its copies, the step
# index, the accumulator's step and addresses, the readout address and the status snapshot.
set groups [dict create \
  "ACC inputs" [list -to [get_pins -quiet {u_acc_mem.u_macro/addr_in* u_acc_mem.u_macro/ce_in u_acc_mem.u_macro/we_in u_acc_mem.u_macro/wd_in*}]] \
  "ACC outputs" [list -from [get_pins -quiet u_acc_mem.u_macro/rd_out*]] \
  "ACC address register" [list -to [get_cells -quiet u_acc_mem.address_q*]] \
  "NUM_STEPS, ring node" [list -through [get_pins -quiet u_ring_node.num_steps*/QN]] \
  "NUM_STEPS, crossing copy" [list -through [get_pins -quiet u_cdc.cfg_num_steps*/QN]] \
  "step index" [list -through [get_pins -quiet u_sequencer.step_q*/QN]] \
  "accumulator step" [list -through [get_pins -quiet u_accumulator.step_q*/QN]] \
  "readout address, accumulator" [list -through [get_pins -quiet u_accumulator.readout_address_q*/QN]] \
  "readout address, crossing" [list -through [get_pins -quiet u_cdc.acc_rd_addr*/QN]] \
  "readout address, ring node" [list -through [get_pins -quiet u_ring_node.readout_address*/QN]] \
  "status snapshot" [list -through [get_pins -quiet u_cdc.snapshot_step*/QN]] \
]

# WORST PATHS
# Setup and hold of each group, with the sign-off's 5% on cell delays. Slacks are in ps.
set path [file join $out acc_paths_$process.txt]
set table [open $path w]
puts $table [format "%-30s %6s %10s %10s  %s" group pins "setup (ps)" "hold (ps)" "endpoint of the worst setup path"]
set report [file join $out acc_paths_$process.rpt]
file delete $report
dict for {name selection} $groups {
  if {[llength [lindex $selection 1]] == 0} {
    error "no pin or register found for $name"
  }
  set setup [lindex [find_timing_paths {*}$selection -path_delay max] 0]
  set hold [lindex [find_timing_paths {*}$selection -path_delay min] 0]
  if {$setup eq "" || $hold eq ""} {
    error "no timed path for $name"
  }
  puts $table [format "%-30s %6d %10.1f %10.1f  %s" $name [llength [lindex $selection 1]] \
                 [get_property $setup slack] [get_property $hold slack] [get_full_name [get_property $setup endpoint]]]
  tee -file $report -append -quiet [list report_checks {*}$selection -path_delay max -digits 1]
}
close $table
