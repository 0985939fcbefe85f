# SPARE FLOPS
# In functional operation a spare island's gate stays closed (enable tied low, test enable on
# scan_en at 0), so its flops never clock and hold whatever the last shift left in them. Their
# outputs reach only the next scan input and, at the end of three chains, a scan output. They are
# taken as constant here, so that those scan paths are not left as unconstrained endpoints. The
# spare-island check holds every such gate to a tied enable and a test enable on scan_en.
set spare_outputs [get_pins -quiet spare_*_flop*/QN]
if {[llength $spare_outputs] > 0} {
  set_case_analysis 0 $spare_outputs
}
