read_db [file join $::env(BUILD) 5_cts.odb]
set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] helpers.tcl]
set reports [file join $build reports]
set summary [file join $reports 6_route_slack.txt]
file delete $summary

# CONSTRAINTS
set scan_paths_free 1
set ::clock_tree_built 1
read_sdc $::env(SDC)

# GLOBAL ROUTE
# Without -allow_congestion the router stops on overflow, and so does the stage.
set_routing_layers -signal $signal_layers -clock M4-M7
set pin_fences [fence_macro_pins]
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 100 -verbose \
  -congestion_report_file [file join $reports 6_route_congestion.rpt]
estimate_parasitics -global_routing
report_corner_slack groute $summary

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
unset_dont_use {HB*_ASAP7_75t_L}
repair_timing -hold -hold_margin $hold_margin
set_dont_use {HB*_ASAP7_75t_L}
adopt_band_cells
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_corner_slack repair $summary
check_placement

# ANTENNAS
# The kit's LEF has no antenna rules, so the check comes out clean; a repair by bridges alone
# stands ready for a LEF that has them.
if {[check_antennas -report_file [file join $reports 6_route_antennas.rpt]] > 0} {
  repair_antennas -jumper_only
}

# DETAILED ROUTE
detailed_route -output_drc [file join $reports 6_route_drc.rpt] -droute_end_iter 64 -verbose 1
remove_fences $pin_fences
global_connect

write_db [file join $build 6_route.odb]

# TIMING ON EXTRACTED WIRES
# The database is written first, because extraction drops the router's patches. Faults that the
# router left only warn in an extraction for timing, so that the reports still come out.
extract_wires -for_timing
report_corner_slack route $summary
set timing_report [file join $reports 6_route_timing.rpt]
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
set clock_report_file [file join $reports 6_route_clocks.txt]
source scripts/clock_report.tcl
