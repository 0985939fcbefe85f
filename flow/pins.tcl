# PINS OF A RELEASED VIEW
# A drop-in replacement keeps every signal pin where the released LEF has it: its layer, its centre
# and its size. The supply pins come from the power grid.
proc place_view_pins {lef} {
  set channel [open $lef]
  set pin ""
  set use ""
  set layer ""
  set placed 0
  while {[gets $channel line] >= 0} {
    set words [regexp -all -inline {[^\s;]+} $line]
    switch -- [lindex $words 0] {
      PIN {
        set pin [lindex $words 1]
        set use ""
      }
      USE {
        set use [lindex $words 1]
      }
      LAYER {
        set layer [lindex $words 1]
      }
      RECT {
        if {$pin eq "" || $use in {POWER GROUND}} continue
        lassign [lrange $words 1 4] x1 y1 x2 y2
        place_pin -pin_name $pin -layer $layer -location [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]] \
          -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
        incr placed
        set pin ""
      }
    }
  }
  close $channel

  set signal_ports 0
  foreach port [[ord::get_db_block] getBTerms] {
    if {[$port getSigType] ni {POWER GROUND}} {
      incr signal_ports
    }
  }
  if {$placed != $signal_ports} {
    error "$lef places $placed pins, the design has $signal_ports signal ports"
  }
  puts "pins: $placed placed as in $lef"
}
