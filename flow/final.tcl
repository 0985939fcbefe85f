read_db [file join $::env(BUILD) 6_eco.odb]
set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] helpers.tcl]
set reports [file join $build reports]
set summary [file join $reports 6_final_slack.txt]
file delete $summary
set failures {}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(SDC)

# FILL
# Plain fillers only, since decap cells placed after routing can break spacing to the wires. Each
# threshold voltage gets its own, beside the cells of that kind.
set fillers [concat {*}[lmap vt {L SL R} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
filler_placement $fillers
global_connect
if {[catch {check_placement -verbose} message]} {
  lappend failures "check_placement: $message"
}

write_db [file join $build 6_final.odb]
write_def [file join $build 6_final.def]
write_verilog -remove_cells $fillers [file join $build 6_final.v]

# CHECKS
detailed_route -check_only -output_drc [file join $reports 6_final_drc.rpt]
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "power grid $net: $message"
  }
}

# TIMING ON EXTRACTED WIRES
extract_wires -for_timing
report_corner_slack final $summary
set timing_report [file join $reports 6_final_timing.rpt]
file delete $timing_report
foreach command {
  {report_checks -path_delay max -group_path_count 20 -format summary}
  {report_checks -path_delay min -group_path_count 20 -format summary}
  {report_checks -path_delay max -fields {slew cap fanout} -digits 1}
  {report_checks -path_delay min -scenes fast -fields {slew cap fanout} -digits 1}
  {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  {report_design_area}
  {report_cell_usage}
} {
  tee -file $timing_report -append -quiet $command
}
set clock_report_file [file join $reports 6_final_clocks.txt]
source scripts/clock_report.tcl

foreach failure $failures {
  puts "FAILED: $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
