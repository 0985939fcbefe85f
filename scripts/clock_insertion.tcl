read_db $::env(LAYOUT_DB)
set process $::env(CLOCK_CORNER)
if {[info exists ::env(INSERTION_DIR)]} {
  set out $::env(INSERTION_DIR)
} else {
  set out [file join $::env(BUILD) reports]
}
file mkdir $out
set path [file join $out clock_insertion_$process.txt]
file delete $path

# LIBRARIES
# One corner a session, as for the timing views.
set lib_dir [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
define_corners $process
foreach vt {LVT SLVT} {
  foreach lib [list AO_${vt}_${process}_nldm_211120.lib.gz INVBUF_${vt}_${process}_nldm_220122.lib.gz \
                 OA_${vt}_${process}_nldm_211120.lib.gz SIMPLE_${vt}_${process}_nldm_211120.lib.gz \
                 SEQ_${vt}_${process}_nldm_220123.lib] {
    read_liberty [file join $lib_dir asap7sc7p5t_$lib]
  }
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_128x64 fakeregfile_128x64} {
  read_liberty [file join $lib_dir $macro.lib]
}

# CONSTRAINTS AND EXTRACTED WIRES
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(LAYOUT_SPEF)

# TREE SINKS
# The sinks are those of the clock report: the rising-edge registers of each clock without the
# macros and the clock gates, which the tree does not balance. Each counts midway between its early
# and late arrival. A spare flip-flop sits behind its island's clock gate, whose enable is tied low,
# so it takes no edge in this mode and is counted apart.
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [$inst getName] 1
  }
}

set scene [lindex [sta::scenes] 0]
set lines {}
foreach clock [all_clocks] {
  set head "([get_name $clock] ^) r "
  set rise [sta::time_sta_ui [lindex [$clock waveform] 0]]
  set times {}
  set unclocked 0
  set spares 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set inst [$pin instance]
    if {[dict exists $macros [get_full_name $inst]]} continue
    set gate 0
    foreach output [get_pins -of_objects $inst -filter "direction == output"] {
      if {[sta::is_clock $output]} {
        set gate 1
      }
    }
    if {$gate} continue
    with_output_to_variable text [list report_arrival -scene [$scene name] -digits 4 $pin]
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
      if {[string match spare_* [get_full_name $inst]]} {
        incr spares
      } else {
        incr unclocked
      }
      continue
    }
    lappend times [expr {($early + $late) / 2 - $rise}]
  }
  if {[llength $times] == 0 || $unclocked > 0} {
    puts "FAILED: [get_name $clock] has [llength $times] registers with an arrival and $unclocked without"
    exit 1
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set line [format "%s %s registers %d mean %.3f ps" [get_name $clock] $process [llength $times] $mean]
  if {$spares > 0} {
    append line " (spare flip-flops without an edge $spares)"
  }
  lappend lines $line
}

set channel [open $path w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
puts "insertion: $path"
