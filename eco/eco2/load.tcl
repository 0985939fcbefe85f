set corners {slow}
source [file join $::env(FLOW) setup.tcl]
read_def [file join $build 6_eco2_routed.def]
set block [ord::get_db_block]

# SUPPLY PINS
# The DEF lists the supply pins first, where the 2.0 database made them last, and the abstract
# writes the pins in the database's order. They are made again, last, so that the LEF equals 2.0's.
foreach name {VDD VSS} {
  set old [$block findBTerm $name]
  set net [$old getNet]
  set kind [$old getSigType]
  set direction [$old getIoType]
  set pins {}
  foreach bpin [$old getBPins] {
    set boxes [lmap box [$bpin getBoxes] {list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
    lappend pins [list [$bpin getPlacementStatus] $boxes]
  }
  odb::dbBTerm_destroy $old
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setSigType $kind
  $bterm setIoType $direction
  $bterm setSpecial
  foreach pin $pins {
    lassign $pin status boxes
    set bpin [odb::dbBPin_create $bterm]
    foreach box $boxes {
      odb::dbBox_create $bpin {*}$box
    }
    $bpin setPlacementStatus $status
  }
}
write_db [file join $build 6_eco2.odb]
