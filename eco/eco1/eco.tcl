read_db $::env(ECO_START)
set corners {slow fast}
source [file join $::env(FLOW) setup.tcl]
source [file join $::env(FLOW) helpers.tcl]
set block [ord::get_db_block]
set reports [file join $build reports]
set summary [file join $reports 6_eco1_slack.txt]
file delete $summary

source $::env(ECO_PLAN)
puts "eco1: [llength [dict get $plan added]] cells to add, [llength [dict get $plan removed]] to remove,\
      [llength [dict get $plan rewired]] pins to rewire"

# START
# The fill is taken out and placed again at the end, so the new cells can use its sites.
set fillers [concat {*}[lmap vt {L SL R} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
remove_fillers
global_route -start_incremental
set touched [dict create]

proc net_named {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco1: no net $name"
  }
  return $net
}

proc inst_named {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco1: no instance $name"
  }
  return $inst
}

# REMOVED CELLS
# Cells whose every load moved to the new logic.
foreach name [dict get $plan removed] {
  set inst [inst_named $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] 1
    }
  }
  odb::dbInst_destroy $inst
}

# ADDED CELLS
# Output nets first, so that inputs can name the outputs of other new cells.
set added {}
foreach cell [dict get $plan added] {
  set master [[ord::get_db] findMaster [dict get $cell master]]
  if {$master eq "NULL"} {
    error "eco1: no master [dict get $cell master]"
  }
  set inst [odb::dbInst_create $block $master [dict get $cell name]]
  lappend added $inst
  dict for {pin net_name} [dict get $cell pins] {
    if {[$block findNet $net_name] eq "NULL" && [[$master findMTerm $pin] getIoType] eq "OUTPUT"} {
      odb::dbNet_create $block $net_name
    }
  }
}
foreach cell [dict get $plan added] inst $added {
  dict for {pin net_name} [dict get $cell pins] {
    [$inst findITerm $pin] connect [net_named $net_name]
    dict set touched $net_name 1
  }
}

# REWIRED PINS
foreach rewire [dict get $plan rewired] {
  set iterm [[inst_named [dict get $rewire instance]] findITerm [dict get $rewire pin]]
  if {[[$iterm getNet] getName] ne [dict get $rewire old]} {
    error "eco1: [dict get $rewire instance]/[dict get $rewire pin] is not on [dict get $rewire old]"
  }
  $iterm disconnect
  $iterm connect [net_named [dict get $rewire new]]
  dict set touched [dict get $rewire old] 1
  dict set touched [dict get $rewire new] 1
}
global_connect

# PLACEMENT OF THE NEW CELLS
# Each new cell starts at the middle of the placed cells that it connects to, in order of the plan, so
# that a cell of a chain follows the ones before it. Every other cell is locked while the new ones are
# legalized, so no cell of the start database moves.
proc pin_centre {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "NONE"} continue
      lassign [$neighbour getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] == 0} {
    return {}
  }
  return [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
}

for {set round 0} {$round < 4} {incr round} {
  foreach inst $added {
    set centre [pin_centre $inst]
    if {[llength $centre] == 2} {
      $inst setLocation {*}$centre
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $added {
  if {[$inst getPlacementStatus] eq "NONE"} {
    error "eco1: [$inst getName] has no placed neighbour"
  }
}

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
adopt_band_cells
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set moved 0
foreach inst $added {
  lassign [$inst getLocation] x y
  puts [format "eco1: %s %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
          [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# ROUTING
# Only the nets whose pins changed lose their wires; the rest keep the routes of the start database.
set rerouted 0
dict for {net_name flag} $touched {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} continue
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco1: $rerouted nets to route again"
global_route -end_incremental
set pin_fences [fence_macro_pins]
detailed_route -output_drc [file join $reports 6_eco1_drc.rpt] -droute_end_iter 64 -verbose 1
remove_fences $pin_fences
global_connect

# TIMING ON ESTIMATED WIRES
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -global_routing
report_corner_slack eco1 $summary

# SCAN ORDER
# The chains are traced from each scan input through the flops and any buffers or inverter pairs on
# the way, so the order file is that of this database. Repair puts inverter pairs on some scan paths.
proc clock_port {net} {
  if {[llength [$net getBTerms]] > 0} {
    return [[lindex [$net getBTerms] 0] getName]
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  foreach pin {CLK A} {
    set input [[$driver getInst] findITerm $pin]
    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
      return [clock_port [$input getNet]]
    }
  }
  return ""
}

proc next_flop {net} {
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        return $inst
      }
      if {[regexp {^(BUF|HB|INV)} $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return ""
}

set order_file [open [file join $reports scan_order.txt] w]
puts $order_file "# Generated by make eco1: each scan chain's flops from scan_in to scan_out."
puts $order_file [format "%-6s %-9s %-8s %s" chain clock position flop]
set chain_report [open [file join $reports scan_chains.txt] w]
puts $chain_report "# A chain of odd parity delivers its input inverted, since every flop passes on QN."
puts $chain_report [format "%-6s %-9s %7s %-7s %s" chain clock length parity "first and last flop"]
set traced 0
foreach bterm [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]] {
  if {![regexp {^scan_in\[(\d+)\]$} $bterm -> chain]} continue
  set net [[$block findBTerm $bterm] getNet]
  set members {}
  while {[set inst [next_flop $net]] ne ""} {
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    set name [string map {\\ {}} [$inst getName]]
    puts $order_file [format "%-6d %-9s %-8d %s" $chain $clock [llength $members] $name]
    lappend members $name
    incr traced
    set net [[$inst findITerm QN] getNet]
  }
  puts $chain_report [format "%-6d %-9s %7d %-7s %s %s" $chain $clock [llength $members] \
                        [expr {[llength $members] % 2 ? "odd" : "even"}] [lindex $members 0] [lindex $members end]]
}
close $order_file
close $chain_report
puts "eco1: $traced flops traced on the scan chains"

write_db [file join $build 6_eco1.odb]
