read_db [file join $::env(BUILD) $::env(LAYOUT_STEP).odb]
source [file join [file dirname [info script]] helpers.tcl]

# One session for the extraction alone, since it drops the router's patches from the database in
# memory. The platform has one set of rules, so the file serves every corner.
extract_wires
write_spef [file join $::env(BUILD) $::env(LAYOUT_STEP).spef]
