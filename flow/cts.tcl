read_db [file join $::env(BUILD) 4_place.odb]
set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] helpers.tcl]
set reports [file join $build reports]
set block [ord::get_db_block]
set summary [file join $reports 5_cts_slack.txt]
file delete $summary

# CONSTRAINTS
# The test pins stay free until routing is done, so that the shift paths get hold repair as well.
set scan_paths_free 1
read_sdc $::env(SDC)
set_routing_layers -signal $signal_layers -clock M4-M7

# PORT BUFFERS
# Setup repair may remove a port's buffer and leave the port on logic. Where the settings keep them,
# each buffer next to a signal port is held as it is.
buffer_ports
if {$keep_port_buffers} {
  set held 0
  foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
        incr held
      }
    }
  }
  puts "port buffers: $held held"
}

# CLOCK GATES
# Each gate goes to the middle of its registers, so that its branch starts where its loads are. The
# spare islands' gates are FIRM and stay in their islands.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  if {[$inst getPlacementStatus] eq "FIRM"} continue
  set count 0
  set sum_x 0
  set sum_y 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set box [[$iterm getInst] getBBox]
    incr count
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {$count == 0} continue
  set master [$inst getMaster]
  $inst setLocation [expr {$sum_x / $count - [$master getWidth] / 2}] [expr {$sum_y / $count - [$master getHeight] / 2}]
}
adopt_band_cells
detailed_placement
estimate_parasitics -placement
repair_design

# CLOCK TREES
# The memories' clock pins stay on the clock net: the tree builder balances them with the registers,
# and after routing they lie within 16 ps of the registers' mean, mostly ahead of it. Hung on the
# finished tree by hand instead, they came 15 to 25 ps late and cost more hold buffers.
set tree_buffers {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list $tree_buffers -max_skew 25

# ROOT DELAY
# Where the settings ask for it, buffers between a clock port and its tree bring the mean insertion
# back to that of a released layout, on which the chip's hold at the ports rests.
foreach {clock cell} $clock_root_delay {
  set port_net [[$block findBTerm $clock] getNet]
  insert_buffer -net [$port_net getName] -buffer_cell $cell -buffer_name ${clock}_delay -net_name ${clock}_delayed
}

# TIMING REPAIR
# With the tree built, the SDC takes its port budgets from the mean arrival at the registers. The
# delay cells, barred with the other weak cells, serve hold repair alone.
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
report_corner_slack tree $summary
repair_design
repair_timing -setup -setup_margin 5
unset_dont_use {HB*_ASAP7_75t_L}
repair_timing -hold -hold_margin $hold_margin
set_dont_use {HB*_ASAP7_75t_L}
adopt_band_cells
detailed_placement
optimize_mirroring
global_connect
check_placement

write_db [file join $build 5_cts.odb]

# REPORTS
estimate_parasitics -placement
report_corner_slack cts $summary
set clock_report_file [file join $reports 5_cts_clocks.txt]
source scripts/clock_report.tcl
set timing_report [file join $reports 5_cts_timing.rpt]
file delete $timing_report
foreach command {
  {report_checks -path_delay max -group_path_count 20 -format summary}
  {report_checks -path_delay min -group_path_count 20 -format summary}
  {report_checks -path_delay max -fields {slew cap fanout} -digits 1}
  {report_checks -path_delay min -scenes fast -fields {slew cap fanout} -digits 1}
  {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  {report_design_area}
} {
  tee -file $timing_report -append -quiet $command
}
report_design_area
