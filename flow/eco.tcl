read_db [file join $::env(BUILD) 6_route.odb]
set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] helpers.tcl]
set reports [file join $build reports]
set summary [file join $reports 6_eco_slack.txt]
file delete $summary
set block [ord::get_db_block]

# CONSTRAINTS AND EXTRACTED WIRES
set scan_paths_free 1
set ::clock_tree_built 1
read_sdc $::env(SDC)
foreach corner $corners {
  read_spef -corner $corner [file join $build 6_route.spef]
}
report_corner_slack before $summary

# WHAT IS LEFT
# A round runs only where setup, hold or a design limit fails on the extracted wires.
set setup_worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
set limit_misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] +
                        [sta::max_fanout_violation_count]}]
puts [format "eco: setup %.1f ps, hold %.1f ps, %d limits broken" $setup_worst $hold_worst $limit_misses]

if {$setup_worst < 0 || $hold_worst < 0 || $limit_misses > 0} {
  # Cells that the round leaves alone are locked while it legalizes, so that only new and resized
  # cells move and the routes of the rest stay sound.
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin 0
  unset_dont_use {HB*_ASAP7_75t_L}
  repair_timing -hold -hold_margin $eco_hold_margin
  set_dont_use {HB*_ASAP7_75t_L}

  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name] &&
        [dict get $masters $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  adopt_band_cells
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental
  set pin_fences [fence_macro_pins]
  detailed_route -output_drc [file join $reports 6_eco_drc.rpt] -droute_end_iter 64 -verbose 1
  remove_fences $pin_fences
  global_connect
  estimate_parasitics -global_routing
  report_corner_slack after $summary
}

write_db [file join $build 6_eco.odb]
