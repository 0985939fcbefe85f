# SPARE CLOCK GATES
# In shift a spare island's gate is open through its test enable, but the timer evaluates the
# gate's output as stuck low while the enable is tied low, and would leave the spare flops and the
# scan paths through them untimed. The gate outputs are taken as free instead. The tied enables stay
# constant, so they are not endpoints.
set spare_clocks [get_pins -quiet spare_*_icg/GCLK]
if {[llength $spare_clocks] > 0} {
  set_logic_dc $spare_clocks
}
