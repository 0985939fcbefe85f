set def $::env(LAYOUT_DEF)
set image $::env(LAYOUT_IMAGE)
set lef_dir [file join $::env(FLOW_HOME) platforms asap7 lef]
read_lef [file join $lef_dir asap7_tech_1x_201209.lef]
foreach vt {L SL R} {
  read_lef [file join $lef_dir asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_128x64 fakeregfile_128x64} {
  read_lef [file join $lef_dir $macro.lef]
}
read_def $def

# VIEW
# The cells that the ECO added are highlighted over the cell layer, with the routing and the supply
# grid left out, in a window around them.
set block [ord::get_db_block]
set x1 1e12
set y1 1e12
set x2 -1e12
set y2 -1e12
set added 0
set chosen {}
if {[info exists ::env(ECO_CELLS)]} {
  set channel [open $::env(ECO_CELLS)]
  set chosen [read $channel]
  close $channel
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists ::env(ECO_PREFIX)] ? ![string match $::env(ECO_PREFIX)* $name] : [lsearch -exact $chosen $name] < 0} continue
  set box [$inst getBBox]
  set x1 [expr {min($x1, [$box xMin])}]
  set y1 [expr {min($y1, [$box yMin])}]
  set x2 [expr {max($x2, [$box xMax])}]
  set y2 [expr {max($y2, [$box yMax])}]
  incr added
}
if {$added == 0} {
  error "no cell to highlight"
}
set unit [$block getDbUnitsPerMicron]
set margin [expr {8.0 * $unit}]
set area [lmap value [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]] \
            {expr {$value / double($unit)}}]
if {[info exists ::env(ECO_PREFIX)]} {
  select -type Inst -name $::env(ECO_PREFIX)* -highlight 0
} else {
  foreach name $chosen {
    select -type Inst -name $name -highlight 0
  }
}
# With ECO_NETS, only the changed nets keep their wires in this session, and M1 to M4 are drawn.
set routed {}
if {[info exists ::env(ECO_NETS)]} {
  set channel [open $::env(ECO_NETS)]
  set changed [read $channel]
  close $channel
  foreach net [$block getNets] {
    if {[lsearch -exact $changed [$net getName]] < 0 && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set routed {M1 M2 M3 M4 V1 V2 V3}
}
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6} {
  lappend options [list Layers/$layer [expr {$layer in $routed}]]
}
foreach kind {Power Ground Clock} {
  lappend options [list Nets/$kind false]
}
lappend options [list Nets/Signal [expr {[llength $routed] > 0}]]
set width 1000
if {[info exists ::env(LAYOUT_WIDTH)]} {
  set width $::env(LAYOUT_WIDTH)
}
save_image -area $area -width $width {*}[concat {*}[lmap option $options {list -display_option $option}]] $image
puts "wrote $image with $added cells highlighted in [format {%.1f %.1f %.1f %.1f} {*}$area] um"
exit
