read_db [file join $::env(BUILD) 6_final.odb]
set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] helpers.tcl]
set views [file join $build views]
file mkdir $views

# ABSTRACT AND NETLIST
write_abstract_lef -bloat_occupied_layers [file join $views ppe.lef]
write_verilog -remove_cells [concat {*}[lmap vt {L SL R} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]] \
  [file join $views ppe.v]

# PARASITICS
# The platform has one set of extraction rules, so the corners' files hold the same values.
extract_wires
foreach process {SS TT FF} {
  write_spef [file join $views ppe_$process.spef]
}
