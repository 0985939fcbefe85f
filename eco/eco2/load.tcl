set corners {slow}
source [file join $::env(FLOW) setup.tcl]
read_def [file join $build 6_eco2_routed.def]
write_db [file join $build 6_eco2.odb]
