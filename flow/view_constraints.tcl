read_db [file join $::env(BUILD) 6_final.odb]
set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
set mode $::env(VIEW_MODE)

# CONSTRAINTS
# The mode's constraints as the layout resolves them, with the port budgets referred to the
# registers nearest the mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
write_sdc [file join $build views ppe_$mode.sdc]
