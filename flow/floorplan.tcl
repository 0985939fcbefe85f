source [file join [file dirname [info script]] setup.tcl]

read_verilog [file join $build 1_synth.v]
link_design ppe

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27
set macro_grid 0.048    ;# M4 track pitch, on which the macro pins sit

# NETLIST AREA
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# OUTLINE
# The core height steps by 2.16 um, a multiple of both the row and the M4 pitch, so that
# macros flush with the north and south edges keep their pins on tracks.
set tap_master [[ord::get_db] findMaster $tap_cell]
set tap_area [expr {[$tap_master getWidth] * [$tap_master getHeight] / double($dbu * $dbu)}]
set height_step 2.16
lassign $core_margin margin_x margin_y
if {[llength $core_outline] == 2} {
  lassign $core_outline core_width core_height
} else {
  set tap_count 0
  for {set pass 0} {$pass < 3} {incr pass} {
    set core_area [expr {($cell_area + $macro_area + $tap_count * $tap_area) / $core_utilization}]
    set core_height [expr {round(sqrt($core_area * $core_aspect) / $height_step) * $height_step}]
    set die_width [expr {($core_height + 2 * $margin_y) / $core_aspect}]
    set core_width [expr {round(($die_width - 2 * $margin_x) / $site_width) * $site_width}]
    set rows [expr {round($core_height / $row_height)}]
    set tap_count [expr {$rows * (ceil($core_width / (2 * $tap_distance)) + 2)}]
  }
}
set core [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
set die [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]]
set outline_note [format "core_outline {%.3f %.3f} ;# die %.3f x %.3f um, cells %.1f um2, macros %.1f um2" \
                    $core_width $core_height [lindex $die 2] [lindex $die 3] $cell_area $macro_area]
puts "outline: $outline_note"
set channel [open [file join $build reports 2_floorplan_outline.txt] w]
puts $channel $outline_note
close $channel

initialize_floorplan -die_area $die -core_area $core -site $site
source [file join $platform openRoad make_tracks.tcl]
set core_box [$block getCoreArea]
foreach name {core_lx core_ly core_ux core_uy} value [list [$core_box xMin] [$core_box yMin] [$core_box xMax] [$core_box yMax]] {
  set $name [expr {$value / double($dbu)}]
}

# MACROS
# West column pins face east (MY), east column pins face west (R0). SPEC stands just above CAP,
# and the WORK pairs that serve one lane at two lanes abut.
foreach inst $macros {
  regexp {^u_(\w+)_mem} [$inst getName] -> role
  set macro_inst($role) $inst
  set master [$inst getMaster]
  set size($role) [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}
proc snap {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

set west_x $core_lx
set east_x [expr {$core_lx + [snap [expr {$core_ux - $core_lx - [lindex $size(work0) 0]}] $site_width]}]
if {$macro_x_grid > 0} {
  # The macro grid's M5 straps are snapped to the die's track grid, so a macro off that grid meets its
  # straps shifted against its M4 rails, and the vias at the rails' ends are dropped.
  while {abs($east_x / $macro_x_grid - round($east_x / $macro_x_grid)) > 1e-6} {
    set east_x [expr {$east_x - $site_width}]
  }
}
# SPEC's lowest pin lies 48 nm above its edge, and CAP's M4 obstruction fills CAP to its edge, so
# abutted, the wire into that pin broke the 72 nm spacing to wide metal. Two M4 pitches part them.
set stack_gap [expr {2 * $macro_grid}]
set column_top [expr {$core_ly + [lindex $size(cap) 1] + $stack_gap + [lindex $size(spec) 1]}]
set acc_height [lindex $size(acc) 1]
set place(cap) [list $west_x $core_ly MY]
set place(spec) [list $west_x [expr {$core_ly + [lindex $size(cap) 1] + $stack_gap}] MY]
if {$column_top + $acc_height <= $core_uy} {
  set place(acc) [list $west_x [expr {$core_uy - $acc_height}] MY]
} else {
  # Too short for the whole column: ACC goes to the north edge beside the ring node.
  set acc_x [expr {$west_x + [snap [expr {[lindex $size(spec) 0] + $narrow_gap + $site_width}] $site_width]}]
  set place(acc) [list $acc_x [expr {$core_uy - $acc_height}] MY]
}
set work_height [lindex $size(work0) 1]
if {$work_layout eq "spread"} {
  # From the south, WORK0, WORK2, WORK1 and WORK3 stand with equal gaps between them.
  set work_gap [expr {($core_uy - $core_ly - 4 * $work_height) / 3.0}]
  if {$work_gap < $narrow_gap} {
    error [format "the east column leaves %.1f um between WORK macros, under %.1f" $work_gap $narrow_gap]
  }
  foreach role {work0 work2 work1 work3} slot {0 1 2 3} {
    set place($role) [list $east_x [expr {$core_ly + $slot * ($work_height + $work_gap)}] R0]
  }
} else {
  set place(work0) [list $east_x $core_ly R0]
  set place(work2) [list $east_x [expr {$core_ly + $work_height}] R0]
  set place(work1) [list $east_x [expr {$core_uy - 2 * $work_height}] R0]
  set place(work3) [list $east_x [expr {$core_uy - $work_height}] R0]
}

foreach role [lsort [array names macro_inst]] {
  lassign $place($role) x y orientation
  set y [expr {$core_ly + [snap [expr {$y - $core_ly}] $macro_grid]}]
  place_macro -macro_name [$macro_inst($role) getName] -location [list $x $y] -orientation $orientation -exact
  $macro_inst($role) setPlacementStatus FIRM
  set box [$macro_inst($role) getBBox]
  set outline($role) [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  puts [format "macro %-6s %-20s %-2s at %.3f %.3f" $role [[$macro_inst($role) getMaster] getName] $orientation \
          {*}[lrange $outline($role) 0 1]]
}

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $row_halo_y

# NARROW GAPS
# Rows narrower than narrow_gap between a macro and the core edge or another macro are left
# without taps and blocked.
set blocked {}
foreach role [lsort [array names outline]] {
  lassign $outline($role) lx ly ux uy
  set reach [dict create west [expr {$lx - $core_lx}] east [expr {$core_ux - $ux}]]
  foreach other [array names outline] {
    lassign $outline($other) olx oly oux ouy
    if {$oly < $uy && $ouy > $ly} {
      if {$olx >= $ux} { dict set reach east [expr {min([dict get $reach east], $olx - $ux)}] }
      if {$oux <= $lx} { dict set reach west [expr {min([dict get $reach west], $lx - $oux)}] }
    }
  }
  dict for {side gap} $reach {
    if {$gap < $site_width || $gap >= $narrow_gap} continue
    switch $side {
      west { set region [list [expr {$lx - $gap}] $ly $lx $uy] }
      east { set region [list $ux $ly [expr {$ux + $gap}] $uy] }
    }
    if {$region in $blocked} continue
    lappend blocked $region
    create_blockage -region $region
    lassign [lmap value $region {expr {round($value * $dbu)}}] bx1 by1 bx2 by2
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[[$inst getMaster] getType] eq "CORE_WELLTAP" && [$box xMin] >= $bx1 && [$box xMax] <= $bx2 &&
          [$box yMin] >= $by1 && [$box yMax] <= $by2} {
        odb::dbInst_destroy $inst
      }
    }
    puts [format "blockage %.3f %.3f %.3f %.3f %s of %s" {*}$region $side $role]
  }
}

# INTERFACE BANDS
# The wrapper's registers are fenced into a band along the pin edge, just outside the halo,
# so the wires to the macro pins stay short and alike. The fence is exclusive: later hold
# buffers on these nets must be added to the wrapper's group before legalizing.
foreach role [lsort [array names outline]] {
  lassign $outline($role) lx ly ux uy
  lassign $place($role) - - orientation
  set wrapper [regsub {\.u_macro$} [$macro_inst($role) getName] ""]
  set members {}
  set member_area 0.0
  foreach inst [$block getInsts] {
    if {$inst ne $macro_inst($role) && [string first "$wrapper." [$inst getName]] == 0} {
      lappend members $inst
      set master [$inst getMaster]
      set member_area [expr {$member_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
  }
  if {[llength $members] == 0} continue
  if {$orientation eq "MY"} {
    set band_x1 [expr {$core_lx + [snap [expr {$ux + $macro_halo - $core_lx}] $site_width] + $site_width}]
    set band_x2 [expr {$band_x1 + [snap $macro_band $site_width]}]
  } else {
    set band_x2 [expr {$core_lx + [snap [expr {$lx - $macro_halo - $core_lx}] $site_width] - $site_width}]
    set band_x1 [expr {$band_x2 - [snap $macro_band $site_width]}]
  }
  set band_y1 [expr {$core_ly + ceil(($ly - $core_ly) / $row_height - 1e-6) * $row_height}]
  set band_y2 [expr {$core_ly + [snap [expr {$uy - $core_ly}] $row_height]}]
  set region [odb::dbRegion_create $block "band_$role"]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {round($band_x1 * $dbu)}] [expr {round($band_y1 * $dbu)}] \
    [expr {round($band_x2 * $dbu)}] [expr {round($band_y2 * $dbu)}]
  set group [odb::dbGroup_create $region "band_$role"]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "band %-6s %.3f %.3f %.3f %.3f: %d cells, %.1f um2, %.0f%% full" $role \
          $band_x1 $band_y1 $band_x2 $band_y2 [llength $members] $member_area \
          [expr {100.0 * $member_area / (($band_x2 - $band_x1) * ($band_y2 - $band_y1))}]]
}

# POWER GRID
source [file join [file dirname [info script]] pdn.tcl]

# PINS
# The bus runs straight across on M6: bit i enters and leaves at the same height, in bit order
# from the south, with the valid flags at mid-height. Tracks under supply straps are skipped.
set side_layer [[ord::get_db_tech] findLayer $pin_layer_sides]
set track_grid [$block findTrackGrid $side_layer]
set straps {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire getTechLayer] eq $side_layer} {
        lappend straps [list [$wire yMin] [$wire yMax]]
      }
    }
  }
}
set clearance [expr {[$side_layer getSpacing] + [$side_layer getWidth] / 2}]
set slots {}
foreach y [$track_grid getGridY] {
  if {$y < round($core_ly * $dbu) || $y > round($core_uy * $dbu)} continue
  set free 1
  foreach strap $straps {
    if {$y > [lindex $strap 0] - $clearance && $y < [lindex $strap 1] + $clearance} {
      set free 0
      break
    }
  }
  if {$free} {
    lappend slots $y
  }
}
set bus_width [llength [get_ports pt_in_data*]]
set order {}
for {set bit 0} {$bit < $bus_width} {incr bit} {
  if {$bit == $bus_width / 2} {
    lappend order valid
  }
  lappend order $bit
}
set step [expr {double([llength $slots]) / [llength $order]}]
set pin_size [list 0.192 [expr {[$side_layer getWidth] / double($dbu)}]]
set west_edge [expr {[lindex $die 0] + 0.096}]
set east_edge [expr {[lindex $die 2] - 0.096}]
for {set index 0} {$index < [llength $order]} {incr index} {
  set y [expr {[lindex $slots [expr {int(($index + 0.5) * $step)}]] / double($dbu)}]
  switch -- [lindex $order $index] {
    valid { set pins [list pt_in_valid $west_edge pt_out_valid $east_edge] }
    default {
      set bit [lindex $order $index]
      set pins [list "pt_in_data\[$bit\]" $west_edge "pt_out_data\[$bit\]" $east_edge]
    }
  }
  foreach {pin x} $pins {
    place_pin -pin_name $pin -layer $pin_layer_sides -location [list $x $y] -pin_size $pin_size -force_to_die_boundary
  }
}

set_io_pin_constraint -region bottom:* -pin_names {cap_* core_clk core_rst_n scan_* test_mode}
set_io_pin_constraint -region top:* -pin_names {ring_* done}
place_pins -hor_layers $pin_layer_sides -ver_layers $pin_layer_ends -corner_avoidance 2 -min_distance 0.096
if {$pin_view ne ""} {
  source [file join [file dirname [info script]] pins.tcl]
  place_view_pins $pin_view
}

write_db [file join $build 2_floorplan.odb]
write_def [file join $build 2_floorplan.def]
