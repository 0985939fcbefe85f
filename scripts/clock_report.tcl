# Test pins and resets, whose paths are not held to the mean arrival.
if {![info exists clock_report_skip]} {
  set clock_report_skip {scan_en test_mode core_rst_n ring_rst_n}
}

proc clock_report_arrival {pin clock scene} {
  set head "([get_name $clock] ^) r "
  set rise [lindex [$clock waveform] 0]
  with_output_to_variable text [list report_arrival -scene [$scene name] -digits 3 $pin]
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  return [expr {($early + $late) / 2 - [sta::time_sta_ui $rise]}]
}

# PORT REGISTERS
set clock_report_ports {}
set inputs {}
foreach port [all_inputs] {
  if {[get_name $port] in $clock_report_skip || [sta::is_clock_src [sta::get_port_pin $port]]} continue
  lappend inputs $port
}
foreach pin [get_fanout -from $inputs -endpoints_only] {
  set inst [$pin instance]
  if {$inst eq "NULL"} continue
  foreach clock_pin [get_pins -of_objects $inst -filter "is_clock == 1"] {
    dict set clock_report_ports [get_full_name $clock_pin] 1
  }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
  if {[$pin instance] ne "NULL"} {
    dict set clock_report_ports [get_full_name $pin] 1
  }
}

# MACRO CLOCK PINS
set macro_pins {}
set macro_names {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  dict set macro_names [$inst getName] 1
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
    if {[sta::is_clock $pin]} {
      lappend macro_pins $pin
    }
  }
}

# ARRIVALS
# Sign-off counts the rising-edge flip-flops of a clock, each midway between early and late arrival.
# Macros and clock gates are no sinks of the tree, so the macros are listed apart.
set clock_report_lines {}
foreach clock [all_clocks] {
  set sinks {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set inst [$pin instance]
    set clocking 0
    foreach out [get_pins -of_objects $inst -filter "direction == output"] {
      if {[sta::is_clock $out]} {
        set clocking 1
      }
    }
    if {![dict exists $macro_names [get_full_name $inst]] && !$clocking} {
      lappend sinks $pin
    }
  }
  foreach scene [sta::scenes] {
    set times {}
    set port_times {}
    foreach pin $sinks {
      set time [clock_report_arrival $pin $clock $scene]
      if {$time eq ""} continue
      lappend times $time
      if {[dict exists $clock_report_ports [get_full_name $pin]]} {
        lappend port_times [list $time [get_full_name $pin]]
      }
    }
    if {[llength $times] == 0} continue
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set least [tcl::mathfunc::min {*}$times]
    set most [tcl::mathfunc::max {*}$times]
    lappend clock_report_lines [format "%-9s %-5s registers %6d  insertion min %6.1f mean %6.1f max %6.1f  skew %5.1f ps" \
                                  [get_name $clock] [$scene name] [llength $times] $least $mean $most [expr {$most - $least}]]
    if {[llength $port_times] > 0} {
      set worst {0 ""}
      foreach entry $port_times {
        lassign $entry time name
        if {abs($time - $mean) > [lindex $worst 0]} {
          set worst [list [expr {abs($time - $mean)}] $name]
        }
      }
      lappend clock_report_lines [format "%-9s %-5s port registers %6d  farthest from the mean %5.1f ps at %s" \
                                    [get_name $clock] [$scene name] [llength $port_times] {*}$worst]
    }
    foreach pin $macro_pins {
      if {[lsearch -exact [lmap one [get_property $pin clocks] {get_name $one}] [get_name $clock]] < 0} continue
      set time [clock_report_arrival $pin $clock $scene]
      if {$time eq ""} continue
      lappend clock_report_lines [format "%-9s %-5s macro %-36s %6.1f ps (%+.1f from the mean)" \
                                    [get_name $clock] [$scene name] [get_full_name $pin] $time [expr {$time - $mean}]]
    }
  }
}
puts [join $clock_report_lines \n]
if {[info exists clock_report_file]} {
  set channel [open $clock_report_file w]
  puts $channel [join $clock_report_lines \n]
  close $channel
}
