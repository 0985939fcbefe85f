# SPARE CLOCK GATES
# A spare island's gate keeps its enable tied low until a metal-only fix uses it. The timer would take
# such a gate as closed for good, in shift even with its test enable held high, and leave the spare
# flops and the scan paths through them untimed. Their enables are taken as free instead, so that
# every path through a spare flop is timed as if its gate could open.
set spare_enables [get_pins -quiet spare_*_icg/ENA]
if {[llength $spare_enables] > 0} {
  set_logic_dc $spare_enables
}
