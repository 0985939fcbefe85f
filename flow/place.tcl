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
if {$pin_view eq ""} {
  place_pins -hor_layers $pin_layer_sides -ver_layers $pin_layer_ends -corner_avoidance 2 -min_distance 0.096
}
global_placement -timing_driven -density $place_density

# SPARE CELLS
# Where the settings ask for them, the spare islands join the global placement here, so that their
# flops are stitched into the chains below.
if {$spare_share > 0} {
  source [file join [file dirname [info script]] spares.tcl]
}

# SCAN CHAINS
# The chains are stitched on the final global placement, and the pins are placed again to
# follow them. A flop's clock is traced back through buffers and clock gates to its port.
set block [ord::get_db_block]
set chain_clocks {core_clk 14 ring_clk 2}

proc clock_port {net} {
  global clock_ports
  set key [$net getId]
  if {[info exists clock_ports($key)]} {
    return $clock_ports($key)
  }
  set port ""
  set driver [$net getFirstOutput]
  if {[llength [$net getBTerms]] > 0} {
    set port [[lindex [$net getBTerms] 0] getName]
  } elseif {$driver ne "NULL" && [regexp {^(ICG|BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]} {
    foreach pin {CLK A} {
      set input [[$driver getInst] findITerm $pin]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set port [clock_port [$input getNet]]
        break
      }
    }
  }
  set clock_ports($key) $port
  return $port
}

proc split_evenly {units parts} {
  set total 0
  foreach unit $units {
    incr total [llength [lindex $unit 2]]
  }
  set groups {}
  for {set part 0} {$part < $parts} {incr part} {
    dict set groups $part {}
  }
  set count 0
  foreach unit [lsort -real -index 0 $units] {
    set size [llength [lindex $unit 2]]
    dict lappend groups [expr {(2 * $count + $size) * $parts / (2 * $total)}] $unit
    incr count $size
  }
  return [dict values $groups]
}

# A strip is walked up and down an even number of lanes, so that both ends of its chain lie
# at its south end, near the scan pins. A lane of sqrt(3 A / n) makes the mean step across
# it equal to the mean step along it, which keeps the sum of both short.
proc lane_order {units} {
  set xs {}
  set ys {}
  set count 0
  foreach unit $units {
    lappend xs [lindex $unit 0]
    lappend ys [lindex $unit 1]
    incr count [llength [lindex $unit 2]]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + 1}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] + 1}]
  set lane_width [expr {sqrt(3.0 * $width * $height / $count)}]
  set lanes [expr {max(2, 2 * round($width / (2 * $lane_width)))}]
  set order {}
  set direction -increasing
  foreach lane [split_evenly $units $lanes] {
    foreach unit [lsort -real -index 1 $direction $lane] {
      lappend order {*}[lindex $unit 2]
    }
    set direction [expr {$direction eq "-increasing" ? "-decreasing" : "-increasing"}]
  }
  return $order
}

set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $chain_clocks $clock]} {
    error "[$inst getName] is clocked from '$clock', not from a chain clock"
  }
  set box [$inst getBBox]
  dict set flops [$inst getName] [list [expr {([$box xMin] + [$box xMax]) / 2}] \
                                    [expr {([$box yMin] + [$box yMax]) / 2}] $clock]
}

# The first stage of a synchronizer goes with its second stage, so that no chain ends on it
# and it still feeds the next flop alone.
set units {}
dict for {name place} $flops {
  lassign $place x y clock
  set first [string map {stage2_q stage1_q} $name]
  if {$first ne $name && [dict exists $flops $first]} continue
  set members [list $name]
  set second [string map {stage1_q stage2_q} $name]
  if {$second ne $name && [dict exists $flops $second]} {
    lappend members $second
  }
  dict lappend units $clock [list $x $y $members]
}

[$block findNet scan_tie_low] setDoNotTouch 0
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set chain_report [open [file join $reports scan_chains.txt] w]
puts $chain_report "# A chain of odd parity delivers its input inverted, since every flop passes on QN."
puts $chain_report [format "%-6s %-9s %7s %-7s %s" chain clock length parity "first and last flop"]
set order_file [open [file join $reports scan_order.txt] w]
puts $order_file "# Generated by make place: each scan chain's flops from scan_in to scan_out."
puts $order_file [format "%-6s %-9s %-8s %s" chain clock position flop]
set chain 0
set stitched 0
foreach {clock count} $chain_clocks {
  foreach strip [split_evenly [dict get $units $clock] $count] {
    set order [lane_order $strip]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set position 0
    foreach name $order {
      puts $order_file [format "%-6d %-9s %-8d %s" $chain $clock $position [string map {\\ {}} $name]]
      incr position
      set inst [$block findInst $name]
      set shift_input [$inst findITerm SI]
      $shift_input disconnect
      $shift_input connect $net
      set net [[$inst findITerm QN] getNet]
    }
    if {[string match *stage1_q* [lindex $order end]]} {
      error "chain $chain ends on the first stage of a synchronizer"
    }

    # The constant that drove the port gives way to a buffer from the last flop.
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set driver [$port_net getFirstOutput]
    if {$driver ne "NULL"} {
      set driver_cell [$driver getInst]
      if {![regexp {^(BUF|TIE)} [[$driver_cell getMaster] getName]]} {
        error "scan_out\[$chain\] is driven by [$driver_cell getName]"
      }
      odb::dbInst_destroy $driver_cell
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out${chain}_buffer"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED

    set length [llength $order]
    set parity [expr {$length % 2 ? "odd" : "even"}]
    set first [string map {\\ {}} [lindex $order 0]]
    set last [string map {\\ {}} [lindex $order end]]
    puts $chain_report [format "%-6d %-9s %7d %-7s %s %s" $chain $clock $length $parity $first $last]
    puts "scan: chain $chain on $clock, $length flops"
    incr stitched $length
    incr chain
  }
}
close $chain_report
close $order_file
if {$stitched != [dict size $flops]} {
  error "[dict size $flops] flops, $stitched of them on chains"
}

# Ties left without a load go, the shared one of the scan inputs among them.
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      break
    }
  }
}
if {[$block findNet scan_tie_low] ne "NULL"} {
  error "scan_tie_low still has loads"
}

if {$pin_view eq ""} {
  place_pins -hor_layers $pin_layer_sides -ver_layers $pin_layer_ends -corner_avoidance 2 -min_distance 0.096
}

# EARLY REPAIR
estimate_parasitics -placement
repair_design
set scan_paths_free 0
read_sdc $::env(SDC)

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
global_connect

# The spare islands are FIRM from here on, so that the legalization after the clock tree and each
# repair can't pull their cells out of the island.
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}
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
# In func, a spare island's clock gate is closed for good, so its flops launch nothing and capture
# nothing: their own pins, the shift input that follows each of them and a scan output that one of
# them ends are the only endpoints allowed to stay unconstrained.
set spare_ends {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match spare_* [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      dict set spare_ends [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"] 1
    }
  }
  foreach load [[[$inst findITerm QN] getNet] getITerms] {
    if {![$load isInputSignal]} continue
    dict set spare_ends [string map {\\ {}} "[[$load getInst] getName]/[[$load getMTerm] getName]"] 1
    if {[string match scan_out*_buffer [[$load getInst] getName]]} {
      foreach port [[[[$load getInst] findITerm Y] getNet] getBTerms] {
        dict set spare_ends [$port getName] 1
      }
    }
  }
}
set spare_unconstrained 0
set other_unconstrained {}
foreach line [split $unconstrained "\n"] {
  set end [string trim $line]
  if {$end eq "" || [string match Warning:* $end]} continue
  if {[dict exists $spare_ends [string map {\\ {}} $end]]} {
    incr spare_unconstrained
  } else {
    lappend other_unconstrained $end
  }
}
puts "unconstrained endpoints at spare flops: $spare_unconstrained"
if {[llength $other_unconstrained] > 0} {
  puts [join $other_unconstrained "\n"]
  lappend failures "[llength $other_unconstrained] unconstrained endpoints"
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
