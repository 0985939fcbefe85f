# A scratch session that routes the changed nets and nothing else. The router moves neighbours and
# clock trunks on a routed database whatever their wire type, so every other net becomes special here,
# with its shapes as special wires, which the router keeps as they are.
set corners {slow}
source [file join $::env(FLOW) setup.tcl]
read_def [file join $build 6_eco2.def]
set block [ord::get_db_block]
source $::env(ECO_PLAN)
set routed [dict create]
foreach name [dict get $plan nets] {
  dict set routed $name 1
}

# HELD NETS
set held 0
set shapes 0
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $routed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  $net setSpecial
  incr held
  if {$wire eq "NULL"} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  set walk [odb::dbWireShapeItr]
  $walk begin $wire
  while {[$walk next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
}
puts "eco2: $held nets held as special, $shapes shapes"

# ROUTING
set_routing_layers -signal M2-M4
global_route -verbose
detailed_route -output_drc [file join $build reports 6_eco2_route_drc.rpt] -droute_end_iter 64 -verbose 1
write_def [file join $build 6_eco2_scratch.def]
