read_db $::env(LAYOUT_DB)
set corners {slow fast}
source [file join flow setup.tcl]
set out $::env(SLACK_DIR)
file mkdir $out

# CONSTRAINTS AND WIRES
# A routed layout is timed with its tree and extracted wires, a placed one with ideal clocks and
# wires estimated from the placement.
if {$::env(LAYOUT_SPEF) ne ""} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  foreach corner $corners {
    read_spef -corner $corner $::env(LAYOUT_SPEF)
  }
} else {
  read_sdc $::env(SDC)
  estimate_parasitics -placement
}

# FAILING ENDPOINTS
# Setup at the slow corner and hold at both, one line an endpoint with its worst slack.
foreach {name side scene} {setup_SS max slow hold_SS min slow hold_FF min fast} {
  tee -file [file join $out $name.txt] -quiet \
    [list report_checks -path_delay $side -scenes $scene -group_path_count 100000 -endpoint_path_count 1 \
       -slack_max 0 -format end]
}
tee -file [file join $out summary.txt] -quiet {report_tns}
tee -file [file join $out summary.txt] -append -quiet {report_wns}
tee -file [file join $out worst_setup_SS.rpt] -quiet \
  {report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} -digits 1}

# CLOCK-GATE ENABLES
# The ten worst enables at the slow corner, and the worst one's path.
set enables [get_pins -hierarchical */ENA]
tee -file [file join $out gate_enables.txt] -quiet \
  [list report_checks -path_delay max -scenes slow -to $enables -group_path_count 10 -endpoint_path_count 1 -format end]
tee -file [file join $out gate_enable_worst.rpt] -quiet \
  [list report_checks -path_delay max -scenes slow -to $enables -fields {slew cap fanout} -digits 1]
