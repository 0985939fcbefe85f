set build $::env(BUILD)
set reports $build/reports
set stages $build/1_synth.stages
file mkdir $reports
set_thread_count $::env(THREADS)

# LIBRARIES
read_liberty {*}$::env(LIBERTY)
read_lef {*}$::env(LEF)

# CELLS
# Every flip-flop must have a scan twin (DFFHQN to SDFH) for the swap after the
# floorplan. The fractional sizes crowd the pins, as in the kit's own flow.
set_dont_use {*xp*_ASAP7* *x1p*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG*}
unset_dont_use ICGx2_ASAP7_75t_L

# DESIGN
read_rtl -top ppe -parameter LANES=$::env(LANES) {*}$::env(RTL)
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -cells ICGx2_ASAP7_75t_L
read_sdc -read_dir /opt/signoff $::env(SDC)

# BUILD
# SLVT leaks about six times as much as LVT, and the specification allows it on
# a quarter of the cells at most, so it is priced higher and goes only where
# timing needs it.
set_layout_estimate -figures {leak_price 0.2}
synthesize -stages $stages
write_hints $stages
write_netlist $build/1_synth.v

# REPORTS
report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells.txt
report_estimate > $reports/synth_estimate.txt
report_checks -no_wires -path_count 40 -format end > $reports/synth_ends.txt
report_checks -no_wires -path_count 5 > $reports/synth_paths.txt
report_checks -path_count 40 -format end > $reports/synth_ends_wires.txt
report_design_area > $reports/synth_area.txt

# CELL COUNTS
set counts [dict create total 0 flops 0 clock_gates 0 buffers 0 inverters 0 ties 0 slvt 0 macros 0]
foreach cell [get_cells *] {
  set name [get_property $cell ref_name]
  dict incr counts total
  switch -glob $name {
    DFF* { dict incr counts flops }
    ICG* { dict incr counts clock_gates }
    BUF* - HB* { dict incr counts buffers }
    INV* { dict incr counts inverters }
    fake* { dict incr counts macros }
    TIE* { dict incr counts ties }
  }
  if {[string match *_SL $name]} { dict incr counts slvt }
}
set standard [expr {[dict get $counts total] - [dict get $counts macros]}]
set channel [open $reports/synth_counts.txt w]
dict for {key value} $counts { puts $channel "$key $value" }
puts $channel [format "slvt_share %.4f" [expr {double([dict get $counts slvt]) / $standard}]]
close $channel
