read_db [file join $::env(BUILD) 2_floorplan.odb]
source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# SHIFT INPUT TIE
# Every SI shares one tie-low cell until the chains are stitched by location after global
# placement, which removes it. The net is left alone by buffering meanwhile.
set tie_net [odb::dbNet_create $block scan_tie_low]
set tie_cell [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] scan_tie_low]
[$tie_cell findITerm L] connect $tie_net

# FLOP SWAP
# Each DFFHQN becomes the SDFH of the same drive and Vt. Both have a QN output, so a chain
# inverts at every stage.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQN(x\d+)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} continue
  set scan_master [$db findMaster SDFH${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set group [$inst getGroup]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect $tie_net
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }
  incr swapped
}

# CLOCK GATES
# Synthesis ties the test enable of the gates that it infers low. Every gate takes scan_en,
# so that every flop is clocked during shift.
set regated 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test_enable [$inst findITerm SE]
  if {[$test_enable getNet] eq $scan_enable} continue
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr regated
}
puts "scan: $regated clock gates moved to scan_en"

set left 0
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    incr left
  }
}
$tie_net setDoNotTouch 1
puts "scan: $swapped flops swapped, $left plain flops left"
global_connect

write_db [file join $build 3_scan.odb]
if {$left > 0} {
  error "$left flops have no scan twin"
}
