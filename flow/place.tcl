read_db [file join $::env(BUILD) 3_scan.odb]
source [file join [file dirname [info script]] setup.tcl]
set reports [file join $build reports]
set failures {}

# CONSTRAINTS
# Any warning while reading the SDC, such as a name that matches nothing, fails the stage.
# The test pins stay free until the early repair, so that scan_en gets its buffer tree.
set scan_paths_free 1
tee -variable sdc_log [list read_sdc $::env(SDC)]
set sdc_warnings [regexp -all -line {^\[(WARNING|ERROR)} $sdc_log]
if {$sdc_warnings > 0} {
  lappend failures "$sdc_warnings warnings while reading the SDC"
}
set_routing_layers -signal $signal_layers -clock M4-M7

# GLOBAL PLACEMENT
# A first pass without the ports lets the ends' pins follow their logic. The bus pins keep
# their places from the floorplan.
set place_density 0.60
global_placement -skip_io -density $place_density
place_pins -hor_layers $pin_layer_sides -ver_layers $pin_layer_ends -corner_avoidance 2 -min_distance 0.096
global_placement -timing_driven -density $place_density

# EARLY REPAIR
estimate_parasitics -placement
repair_design
set scan_paths_free 0
read_sdc $::env(SDC)

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
global_connect
if {[catch {check_placement -verbose} message]} {
  lappend failures "check_placement: $message"
}

write_db [file join $build 4_place.odb]
write_def [file join $build 4_place.def]

# TIMING AT SS
estimate_parasitics -placement
set timing_report [file join $reports 4_place_timing.rpt]
set area_report [file join $reports 4_place_area.rpt]
file delete $timing_report $area_report
foreach command {
  {report_tns}
  {report_wns}
  {report_worst_slack -max}
  {report_checks -path_delay max -group_path_count 20 -format summary}
  {report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1}
  {report_check_types -max_slew -max_capacitance -max_fanout -violators}
} {
  tee -file $timing_report -append -quiet $command
}
foreach command {{report_design_area} {report_cell_usage}} {
  tee -file $area_report -append -quiet $command
}
report_tns
report_wns
report_worst_slack -max
report_checks -path_delay max -group_path_count 20 -format summary
report_design_area

# CHECKS
tee -file [file join $reports 4_place_setup.rpt] -quiet {check_setup -verbose}
tee -variable unconstrained {check_setup -verbose -unconstrained_endpoints}
if {[string trim $unconstrained] ne ""} {
  puts $unconstrained
  lappend failures "unconstrained endpoints"
}

set block [ord::get_db_block]
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    lappend failures "macro [$inst getName] not placed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend failures "macro [$inst getName] outside the die"
  }
  foreach other $macros {
    if {$other eq $inst} break
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macros [$inst getName] and [$other getName] overlap"
    }
  }
}

set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr floating
      if {$floating <= 10} {
        puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$floating > 0} {
  lappend failures "$floating supply pins unconnected"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "power grid $net: $message"
  }
}

foreach failure $failures {
  puts "FAILED: $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
