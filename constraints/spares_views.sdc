# SPARE CLOCK GATES IN THE FUNCTIONAL VIEWS
# The functional views take the spare gates' enables as free, as if a later fix had connected them,
# so that the model keeps an arc at every scan port, including the chains that start or end on a
# spare flop. Sign-off's functional mode takes those flops as stopped instead.
set spare_enables [get_pins -quiet spare_*_icg/ENA]
if {[llength $spare_enables] > 0} {
  set_logic_dc $spare_enables
}
